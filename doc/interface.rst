Oswestry-XCOR interface specification
=====================================

This document gives what is seen at the ports of ``xcor``: the signals, the
words on the host stream, the configuration, and what each reset does. The
function behind it is in the *Oswestry-XCOR specification*.

Ports
-----

========================= ===== ===== ========== =============================
port                      dir   width clock      use
========================= ===== ===== ========== =============================
``clk_smp``               in    1                core and sample bus clock, 80 MHz (90 MHz grade: 90 MHz)
``rst_smp_n``             in    1     async      reset of the ``clk_smp`` domain
``smp_valid``             in    1     clk_smp    the pair on ``smp_data`` is valid
``smp_data``              in    28    clk_smp    two 14-bit two's complement samples, earlier in 13:0
``smp_trigger``           in    1     clk_smp    probe pulse launched (with ``smp_valid``)
``clk_host``              in    1                host stream clock, 50 MHz
``rst_host_n``            in    1     async      reset of the ``clk_host`` domain
``host_out_data``         out   32    clk_host   strain and header words
``host_out_valid``        out   1     clk_host   ``host_out_data`` holds a word
``host_out_ready``        in    1     clk_host   the host takes the word
``host_in_data``          in    32    clk_host   configuration words
``host_in_valid``         in    1     clk_host   ``host_in_data`` holds a word
``host_in_ready``         out   1     clk_host   the block takes the word
``test_mode``             in    1     static     0 in operation, 1 in scan test
``scan_en``               in    1     shift      0 in operation, 1 in scan shift
``scan_in``               in    8     shift      scan chain inputs
``scan_out``              out   8     shift      scan chain outputs
========================= ===== ===== ========== =============================

Every input is sampled on the rising edge of its clock, and every output
changes only just after a rising edge of its clock. ``smp_trigger`` counts only
with ``smp_valid`` high. ``test_mode`` and ``scan_en`` must be 0 in operation.

Host stream
-----------

Both host directions are valid/ready streams: a word moves at a rising edge of
``clk_host`` at which both ``valid`` and ``ready`` are high. Once
``host_out_valid`` is high, it and ``host_out_data`` hold until the word moves.
``host_out_data`` is 0 after ``rst_host_n`` and otherwise keeps the last word
presented. The host holds ``host_in_valid`` and ``host_in_data`` in the same
way until the word moves. The block may lower ``host_in_ready`` at any time; the
host may hold ``host_in_valid`` high for as long as it likes.

Gate word
~~~~~~~~~

======== =========== ========================================================
bits     field       meaning
======== =========== ========================================================
31       type        0
30:21    gate        gate number, 0 to 767
20:18    trace       trace number, low 3 bits
17:16    flag        0 good, 1 good with interpolation off, 2 peak below
                     threshold, 3 no reference
15:0     strain      signed strain value, ``sat_16((R * scale) >>> 12)``
======== =========== ========================================================

Header word
~~~~~~~~~~~

======== =========== ========================================================
bits     field       meaning
======== =========== ========================================================
31       type        1
30:23    trace       trace number, 8 bits; the first trace after
                     ``rst_smp_n`` is 0
22:13    dropped     gate words dropped since the previous header (saturates
                     at 1023)
12:0     ignored     triggers ignored since the previous header (saturates at
                     8191)
======== =========== ========================================================

Order of words
~~~~~~~~~~~~~~

A gate word is written into the strain FIFO at edge ``t0 + 24`` of
``clk_smp`` (``t0 + 27`` in the 90 MHz grade), where ``t0`` captures the
gate's last pair. When the FIFO is full
at that edge, or the host side is in reset, the word is dropped and counted.
Gate words of one trace are therefore written in gate order.

When a trigger pair captured at edge ``T`` is accepted, its header enters the
header register at ``T + 2``. It is written into the FIFO at the first edge
from ``T + 3`` on at which no gate word is written and the FIFO has room. A
gate word has priority over the header. If a new header is made while one is
still waiting, the new one replaces it and the counts carry over to it.

A gate word dropped at edge ``E`` counts in the first header written after
``E``. A trigger pair captured at edge ``T`` and ignored counts in the first
header written at ``T + 2`` or later. Both counters are cleared when a header
is written.

Words leave the FIFO in the order written. The FIFO holds 16 words, the one
on ``host_out_data`` included. A word taken from the strain FIFO at a
``clk_host`` edge frees its place for a gate word written from the fifth
``clk_smp`` edge after it (the sixth where the two edges nearly meet). With the
FIFO empty and the host ready, a word written at a ``clk_smp`` edge is on
``host_out_data`` within 6 ``clk_host`` periods, or 9 for a word written within
4 ``clk_host`` periods after ``rst_host_n`` ends, so a gate word reaches the
host port at most 24 ``clk_smp`` cycles (27 in the 90 MHz grade) plus that
number of ``clk_host`` periods after its last pair was captured.

Configuration words
~~~~~~~~~~~~~~~~~~~

Bits 31:28 select the setting; words with another code are taken and have no
effect.

======== ======================================================= ===========
31:28    setting                                                 after reset
======== ======================================================= ===========
4'h1     ``thr`` = bits 15:0, signed, 1/64 of a binary logarithm -64
4'h2     ``scale`` = bits 15:0, unsigned                         4096
4'h3     ``age_limit`` = bits 2:0 (0: off); refresh-all request
         = bit 8                                                 0, 0
======== ======================================================= ===========

A word sets the pending value. At each accepted trigger the pending values
become that trace's configuration, and the refresh-all request is cleared.
A word that moves on the host input reaches the pending registers within
200 ns. The configuration of a trace is taken at edge ``T + 2`` for a trigger
pair captured at ``T``; a word that reaches the pending registers at or after
that edge applies to the next trace, so the order of a configuration word and a trigger
that come within 200 ns of each other is free. A word that moves at least 250 ns before
a trigger pair applies to that trace.

Resets
------

Each domain is reset by its own pin alone, asserted asynchronously and released
through a two-flop synchronizer. The other domain learns of it through a
synchronizer and clears its own side of both FIFOs on its own clock edge.
Every Gray pointer passes four flops into the other domain, two more than the
reset, so a domain always sees the other's reset before the cleared pointer.
While either domain is in reset, or the other domain has not yet seen the
reset end, no ``clk_host`` edge samples ``host_out_valid`` or
``host_in_ready`` high, so no transfer takes place. The one exception is the
first edges after ``rst_smp_n`` falls: both are low by the fourth ``clk_host``
edge after the fall, and a configuration word taken before then is lost. After
``rst_smp_n`` is released, both can rise at the second ``clk_host`` edge after
the release, a few ns before the core leaves reset at ``E0 + 1``, so the first
edge that samples them high comes after ``E0 + 1``.

Each reset pin must be held low for at least 100 ns (eight ``clk_smp``
cycles, nine in the 90 MHz grade, and five ``clk_host`` cycles), which covers
the other domain's synchronizer and the clearing of its pointers.

============================ ================================================
reset                        effect
============================ ================================================
``rst_smp_n`` alone          A running trace is abandoned. Gate state, trace
                             number, counters, header register and
                             configuration return to their reset values, and
                             the sweep and prefetch run again (ready at
                             ``E0 + 400``). Words in the strain FIFO and
                             configuration words not yet applied are lost.
                             ``host_out_valid`` and ``host_in_ready`` fall
                             on ``clk_host`` edges and stay low until the
                             host side sees the reset end.
``rst_host_n`` alone         The host side of both FIFOs is cleared, so words
                             in the strain FIFO and configuration words not
                             yet applied are lost. Traces, gate state and
                             configuration carry on. The core sees
                             ``rst_host_n`` fall and rise at the second
                             ``clk_smp`` edge after each (the third where the
                             change nearly meets an edge). Gate words written
                             at the ``clk_smp`` edges up to the second after
                             ``rst_host_n`` falls are lost with the FIFO, and
                             those from the third edge after the fall to the
                             second edge after the release are dropped and
                             counted (each bound one edge later where the
                             pin's change nearly meets an edge); a header
                             waits.
both                         Both of the above.
============================ ================================================

No input is read from a domain in reset: ``smp_valid`` pairs are ignored, and
triggers are neither accepted nor counted, until the port register captures at
edge ``E0 + 2`` (``E0`` is defined in the specification's start-up section).

Shared resources
----------------

============================== ===============================================
where requests meet            outcome
============================== ===============================================
reference bank, read and write never on one address in one cycle: a gate's
                               refresh is written after every window that
                               overlaps it was read (see the specification,
                               read schedule)
gate-state bank, read and      different rows: the state of gate ``g+1`` is
write-back                     read before the pairs of gate ``g`` reach the
                               filter output, and gate ``g`` is written back
                               after ``t0 + 21`` (``t0 + 24`` in the 90 MHz
                               grade)
strain FIFO, gate word and     the gate word is written; the header waits for
header in one cycle            the next free cycle
header register, new header    the new header replaces the waiting one; counts
while one waits                carry over
divider                        one gate at a time; a gate slot is at least 8
                               cycles, the divide takes 8
configuration word and trigger the word applies to the trace if it reaches the
                               pending registers before edge ``T + 2``,
                               else to the next
two configuration words        applied in order; the later one wins
ignored trigger and header     counted in the header written 2 or more cycles
write                          after the trigger pair was captured
============================== ===============================================
