# Revision B1 of the 90 MHz grade: bench and clock rule checks
