# Revision B1 of the 90 MHz grade: power in a held reset
