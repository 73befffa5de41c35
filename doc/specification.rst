Oswestry-XCOR specification
===========================

Oswestry-XCOR is the correlator of a chirped-pulse fiber strain-sensing
interrogator. It filters the Rayleigh backscatter trace that the ADC capture
block delivers, compares every 10 m gate of it with a stored reference trace,
and reports the time shift of every gate as a strain word on a host stream.
It takes two samples per cycle at 80 MHz (160 MS/s), returns one gate result
every 8 cycles, and runs a trace of up to 7.5 km (12,288 samples at 0.625 m)
without a stall.

The block is one flat level, ``xcor``, in sky130 (sky130_fd_sc_hd) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. This document gives the function
bit for bit, the pipeline, the memories, the clocks, the floorplan and the
budgets. The ports, packet formats and reset behaviour are in the interface
specification (*Oswestry-XCOR interface specification*).

Numbers and notation
--------------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(floor division by a power of two). ``sat_N(v)`` clamps ``v`` to the range of
an N-bit signed number. A shift is given in units of 1/256 sample (8 fraction
bits) unless said otherwise. ``LANES`` is 12, so the lags run from -6 to 5.
The plan allows 12 to 16 lanes; 12 brings the placed design nearest the
planned 37,000 cells (38,761 placed cells against 46,752 with 16, in the
trial placements of the first full-size netlist), and the read schedule serves
any count up to 16.

Normal operation
----------------

A trace
~~~~~~~

The ADC capture block sends a pair of 14-bit samples on ``smp_data`` in each
cycle in which ``smp_valid`` is high. The earlier sample is in bits 13:0. A
pair with ``smp_trigger`` high marks the launch of a probe pulse.

A trigger is accepted when no trace is running and the block is ready (see
`Start-up`_). The filtered sample of the earlier sample of the trigger pair is
sample 0 of the trace. A trace is 6,144 valid pairs, so 12,288 filtered
samples ``f[0]`` to ``f[12287]``, and ends with its last pair. Gate ``g``
(0 to 767) holds ``f[16g]`` to ``f[16g+15]``, which are the 8 valid pairs
``8g`` to ``8g+7`` of the trace. A trigger on the pair after the last pair of a
trace is accepted, so traces can follow each other with no gap (a trigger
spacing of exactly 6,144 valid pairs).

Every other trigger (``smp_valid`` and ``smp_trigger`` high) is ignored and
counted: one inside a running trace, one before the block is ready, one during
the initialization sweep. Gaps in ``smp_valid`` are allowed anywhere; the
trace then simply takes longer.

Every accepted trace produces one header word and 768 gate words on the host
stream, and each gate word carries its gate number and the low bits of its
trace number (see the interface specification).

Input filter
~~~~~~~~~~~~

The filter is the length-8 Symlets low-pass decomposition filter of *Diseño
de filtros FIR-wavelet sobre FPGAs para eliminación de ruido de fondo en
señales bioeléctricas* (section "Realización del filtro", Tabla I), built in
the direct form of its Figura 1. The table's values are not legible in the
stored copy, so the standard symlet-4 low-pass decomposition values are used,
quantized to 8 fraction bits (their sum is 362, which is 256 times the square
root of 2 to within 0.04):

==== ===== ==== ===== ==== ===== ==== =====
c0   c1    c2   c3    c4   c5    c6   c7
==== ===== ==== ===== ==== ===== ==== =====
-19  -8    127  206   76   -25   -3   8
==== ===== ==== ===== ==== ===== ==== =====

The sample stream ``x[n]`` is the sequence of all valid samples captured from
edge ``E0 + 2`` on (see `Start-up`_) (``x[2m]`` and ``x[2m+1]`` are bits 13:0 and 27:14
of the m-th valid pair), with ``x[n] = 0`` before the first one. The filter
runs on every valid pair, inside a trace or not:

``y[n] = sat_8((sum over k = 0..7 of ck * x[n-k] + 8192) >>> 14)``

Each multiply by a constant is built from shifts and adds. The history
register shifts only on valid pairs, while the adder pipeline advances every
cycle with a valid bit, so the filter's latency in cycles is fixed. A trace
takes ``f[j] = y[2 m0 + j]``, where ``m0`` is the number of the trigger pair.

Reference store
~~~~~~~~~~~~~~~

The reference ``r[0]`` to ``r[12287]`` is 8-bit signed, with ``r[n] = 0`` for
``n < 0`` and ``n > 12287``. Sample ``n`` lies in word ``n / 4``, byte
``n mod 4`` (byte 0 in bits 7:0). Word ``w`` (0 to 3071) lies in bank
``w[11:9]`` (REF0 to REF5), row ``w[8:0]``. Gate ``g`` owns words ``4g`` to
``4g+3``. Reads use port 1 of a bank and refresh writes use port 0.

Every window of trace ``n`` sees the reference after all refreshes of earlier
traces and none of trace ``n``. Before its first refresh a gate's words hold
whatever the SRAM held. No output depends on that content (see `Update and
refresh`_), because every gate of the first trace after a reset has no
reference.

Gate state
~~~~~~~~~~

Each gate has a 32-bit state word, even gates in bank GS_EVEN and odd gates in
bank GS_ODD, at row ``g / 2``:

======== ======= ==========================================================
bits     field   meaning
======== ======= ==========================================================
1:0      o       lag-window offset in words, signed, -1 to +1 (2'b10 unused)
4:2      age     traces since the last refresh, 0 to 6; 7 means no reference
15:5     rem     last good shift minus ``4o`` samples, signed, 1/256 sample
31:16    S       cumulative shift, signed, 1/256 sample, saturating
======== ======= ==========================================================

The word with ``age = 7`` and all other fields 0 (``32'h0000_001C``) is the
no-reference word.

Correlation
~~~~~~~~~~~

For gate ``g`` with offset ``o`` and lag ``k`` (``-LANES/2`` to ``LANES/2-1``,
that is -6 to 5, lane number ``k + LANES/2``):

- ``C(k) = sum over i = 0..15 of f[16g+i] * r[16g+i+4o+k]`` (signed, fits 20 bits)
- ``Er(k) = sum over i = 0..15 of r[16g+i+4o+k]^2`` (unsigned, fits 19 bits)
- ``Ex = sum over i = 0..15 of f[16g+i]^2`` (unsigned, fits 19 bits)

The window of gate ``g`` is the 8 words ``4g+o-2`` to ``4g+o+5``, which cover
the lags -8 to 7, so any lane count up to 16 is served; words below
0 or above 3071 read as zero.

Peak search
~~~~~~~~~~~

A raw ``C(k)`` favours lags whose reference holds more energy, so the search
uses a normalized score in the log domain. ``lg(v)`` of an unsigned ``v >= 1``
is a base-2 logarithm with 6 fraction bits:

- ``e`` is the position of the leading one of ``v`` (``v`` lies in ``[2^e, 2^(e+1))``),
- ``m = floor(v * 64 / 2^e) - 64`` (0 to 63: the six bits below the leading one,
  zero-filled on the right when ``e < 6``),
- ``lg(v) = 64 e + T[m]``, where ``T[m] = floor(64 log2(1 + m/64) + 0.5)``:

  ::

     m  0..15 :  0  1  3  4  6  7  8 10 11 12 13 15 16 17 18 19
     m 16..31 : 21 22 23 24 25 26 27 28 29 30 31 32 34 35 35 36
     m 32..47 : 37 38 39 40 41 42 43 44 45 46 47 47 48 49 50 51
     m 48..63 : 52 52 53 54 55 56 56 57 58 59 60 60 61 62 63 63

The score of lane ``k`` is ``L(k) = 2 lg(C(k)) - lg(Er(k))`` when
``C(k) > 0``, and ``L(k) = -2048`` (below every real score) when
``C(k) <= 0``. ``C(k) > 0`` implies ``Er(k) >= 1``. ``L(k)`` orders the lags
as ``C(k)^2 / (Ex Er(k))`` does. The peak ``k*`` is the lag with the largest
``L``, the lowest ``k`` on a tie.

The precision of ``lg()`` limits how finely the search tells neighbouring lags
apart. One ``lg()`` differs from the exact ``64 log2(v)`` by -1.84 to +0.49,
because the mantissa keeps six bits and the table is rounded, so the scores of
two lags can move against each other by up to 7 units. Where a gate's samples
change little across the gate, the exact score falls by less than that from
the true lag to its neighbours, and the peak or the interpolated offset can
then be wrong by half a sample or more. The energy floor and the lane count
play no part in this.

Interpolation
~~~~~~~~~~~~~

The sub-sample offset ``d`` comes from a parabola through ``Lm = L(k*-1)``,
``L0 = L(k*)`` and ``Lp = L(k*+1)``. It is forced to 0, and the gate's
*interpolation-off* flag set, when ``k*`` is -6 or 5 (an end lane), or when any of
``C(k*-1)``, ``C(k*)``, ``C(k*+1)`` is not positive. Otherwise:

- ``num = Lm - Lp``, ``den = 2 (Lm + Lp - 2 L0)``, which is negative because
  the tie rule makes ``Lm < L0`` and ``Lp <= L0``,
- ``q = floor(256 |num| / |den|)``, 0 to 128, from a restoring divider that
  makes one quotient bit a cycle (8 bits in 8 cycles),
- ``d = q`` if ``num < 0``, else ``d = -q`` (1/256 sample, -128 to 128).

The measured shift of the gate is ``t = 256 (4o + k*) + d`` (1/256 sample). A
feature at reference sample ``p`` appears in the trace at sample ``p - t/256``.

Threshold
~~~~~~~~~

The peak is good when ``C(k*) > 0`` and ``L(k*) - lg(Ex) >= thr``, with
``thr`` the configured threshold (signed, 1/64 of a binary logarithm;
``L(k*) - lg(Ex)`` is ``64 log2`` of the squared normalized correlation). The
default ``thr = -64`` asks for a squared normalized correlation of at least
0.5.

Update and refresh
~~~~~~~~~~~~~~~~~~

Each gate of each trace reads its state word, is measured, and writes its
state word back. With ``noref = (age == 7)``:

- *end move*: the peak is good, the gate has a reference, and ``k* = 5`` with
  ``o < 1``, or ``k* = -6`` with ``o > -1``. The peak is at an end lane where
  the interpolation is off, and the window can still move toward it.
- *near edge*: ``|4o + k*| > LANES/2 - 2`` (that is, above 4).
- *refresh* is asserted when any of these holds: ``noref``; the peak is not
  good; near edge and not end move; ``age_limit != 0`` and
  ``age >= age_limit``; the trace was started with a refresh-all request.

The reported shift ``R`` (17-bit signed, 1/256 sample) and the flag code:

======================= ================================ ======
case                    R                                flag
======================= ================================ ======
noref                   0                                3
peak not good           ``S + 1024 o + rem``             2
good, interpolation off ``S + t``                        1
good                    ``S + t``                        0
======================= ================================ ======

The strain is ``sat_16((R * scale) >>> 12)``, with ``scale`` the configured
unsigned 16-bit strain scale (default 4096, which reports ``R`` itself).

The new state word:

- with refresh: ``o = 0``, ``rem = 0``, ``age = 0``, and ``S`` becomes 0
  (noref), ``sat_16(S + 1024 o + rem)`` (peak not good) or ``sat_16(S + t)``
  (good). The gate's 16 samples ``f[16g..16g+15]`` are written to its words
  ``4g..4g+3``.
- end move, no refresh: ``o`` moves one step toward the peak (``+1`` for
  ``k* = 5``, ``-1`` for ``k* = -6``), ``rem = t - 1024 o_new``,
  ``age = min(age + 1, 6)``, ``S`` unchanged. The next trace then sees the
  peak inside the lanes, interpolates it and refreshes with the full shift.
- otherwise (good, no refresh): ``o_new = clamp((t + 512) >>> 10, -1, 1)``,
  ``rem = t - 1024 o_new``, ``age = min(age + 1, 6)``, ``S`` unchanged.

``rem`` always fits its 11 bits: without refresh ``|t| <= 1152``, and an end
move leaves ``rem`` between -512 and 256. ``S`` only
changes at a refresh, gains ``t`` only on a good peak, gains the last good
estimate ``4o + rem`` on a bad one, and stays 0 while a gate has no
reference. A dead gate (all ``C <= 0``) therefore keeps its ``S`` trace after
trace.

Configuration
~~~~~~~~~~~~~

The threshold, the strain scale, the age limit and a one-shot refresh-all
request are set by configuration words on the host input (formats in the
interface specification). A word goes to the pending registers; at each
accepted trigger the pending values become the trace's configuration, and the
refresh-all request is cleared. Every gate carries its trace's configuration
down the pipeline, so the last gates of one trace and the first of the next
can run with different settings.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Every stage starts at most once per gate slot of 8 cycles, and a gate whose
pairs come with gaps only takes longer. Throughput is two samples per cycle
over a whole trace.

Let ``t0`` be the ``clk_smp`` rising edge at which the last pair of gate
``g`` is captured from the ``smp_*`` pins into the port register. The gate's
word is written into the strain FIFO, or dropped, at edge ``t0 + 24``. This
latency is fixed whatever the gaps and the host do. The host time-stamps gates
by a fixed offset from the trigger. In the 90 MHz grade the write is at edge
``t0 + 27``, since its estimator has three more stages (*Release 1.4: 90 MHz
speed grade*, which gives its pipeline and time-stamp offset).

Start-up
~~~~~~~~

Let ``E0`` be the first ``clk_smp`` rising edge at which the reset
synchronizer samples ``rst_smp_n`` high. The core leaves reset after the
synchronizer's second flop, so the first edge at which the port register can
capture a pair is ``E0 + 2``; pairs and triggers before it are neither
filtered nor counted. The gate-state banks are then swept
with the no-reference word (384 cycles, both banks side by side), the state of
gates 0 and 1 and the window of gate 0 are prefetched, and the block becomes
ready. A trigger pair captured at edge ``E0 + 400`` or later can be accepted;
one captured earlier is ignored and counted.

Special cases
-------------

- A refresh of a neighbour changes up to 6 of the 16 products of a gate at its
  expected lag, because a window reaches two words into each neighbour gate.
  The score can then drop below the threshold for one trace, which refreshes
  the gate and adds its last good estimate to ``S``.
- At a peak on an end lane that the window cannot follow (``k* = 5`` with
  ``o = 1``, or ``k* = -6`` with ``o = -1``) the gate is refreshed with the
  uninterpolated shift, which can leave up to half a sample in ``S``. This is
  the end of the search range (``+-(4 + LANES/2)`` samples).
- The header of a trace is written as soon as the FIFO has a free write cycle,
  so it can arrive between the last gate words of the previous trace.
- A gate word that finds the strain FIFO full is dropped and counted, and the
  next header reports the count. Apart from a waiting header that a newer one
  replaces, and the words that a reset clears, nothing else is dropped.

Implementation
--------------

Units
~~~~~

==================== ========================================================
module               content
==================== ========================================================
xcor                 top: units, scan ports (``scan_out`` tied low before
                     stitching)
xcor_input           port registers, trigger acceptance, trace and gate counters
xcor_fir             two-output direct-form filter, 4-stage pipeline
xcor_correlator      next and current window registers, reference squares,
                     ``LANES`` lanes, signal energy
xcor_lane            two 8x8 multiply-accumulates and two squares a cycle
xcor_estimator       logarithms, peak search, interpolation terms, divider
xcor_divider         restoring divider, one quotient bit a cycle
xcor_refstore        six reference banks, bank decode, six-way read mux,
                     refresh buffer and writes
xcor_gatestate       two state banks, initialization sweep, reads and write-back
xcor_gatectl         start-up timer, read schedule and offset add, update and
                     refresh decision, strain scaling, gate words
xcor_host            strain FIFO write side, header register, drop and ignore
                     counters, host-side reset handling
xcor_async_fifo      Gray-pointer FIFO with flop storage
xcor_config          configuration decode, pending and per-trace registers
xcor_sram            wrapper of sky130_sram_2kbyte_1rw1r_32x512_8; from
                     release 1.2 also a clock gate and a select register on
                     each clock pin
xcor_sram_clock_gate wrapper of sky130_fd_sc_hd__dlclkp_4, without a test
                     enable (from release 1.2)
xcor_clock_gate      wrapper of sky130_fd_sc_hd__sdlclkp
xcor_sync            multi-flop synchronizer
xcor_reset_sync      reset synchronizer with test bypass
==================== ========================================================

Pipeline
~~~~~~~~

Edges are counted from ``t0``, the capture of a gate's last pair:

========= ===================================================================
edge      stage
========= ===================================================================
t0        port register
t0+1..3   filter history, adder stage 1, adder stage 2
t0+4      filter output register (rounded, saturated pair)
t0+5      lane input register (pair broadcast to all lanes)
t0+6      products and squares
t0+7      last accumulate: ``C(k)``, ``Er(k)``, ``Ex`` complete
t0+8..12  logarithms (two stages), two peak-search stages, interpolation
          terms
t0+13..20 divider, one quotient bit an edge; the last bit goes straight into
          the result register
t0+21..23 threshold and update decision, ``R`` and scale product, word
t0+24     strain FIFO write (or drop)
========= ===================================================================

Read schedule
~~~~~~~~~~~~~

The lanes of gate ``g`` use the current-window register, which is loaded from
the next-window register at the edge that loads pair 0 of gate ``g`` into the
lane input register. The 8 words of gate ``g+1``'s window are read while gate
``g`` passes: word ``w`` is addressed at the edge that loads pair ``w`` of gate
``g`` into the filter output register, and written into slot ``w`` of the
next-window register at the following edge (the edge that loads the same pair
into the lane input register). Word 7 therefore lands at least one cycle
before the window copy, whatever the gaps in ``smp_valid``, and word 0 lands
at the copy edge itself, where the copy still takes the old value.

The window of gate 0 is read in the same way while gate 767 of the previous
trace passes, or by the start-up prefetch. The state of gate ``g+1`` is read
early enough for its offset to be added into the read address, and the path
from the registered state read through the offset add to the reference
address pins is one cycle. The read for ``r`` outside words 0 to 3071 is not
issued and the slot is loaded with zero.

The sample pairs of each gate are held in a refresh buffer of four gates. A
gate's refresh writes its 4 words through port 0 after the decision at
``t0 + 21`` and has left the buffer by ``t0 + 26``; the gate that next uses
the same entry arrives at ``t0 + 30`` at the earliest. In the 90 MHz grade the
decision comes at ``t0 + 24`` and the gate has left the buffer by ``t0 + 29``,
still before that arrival. By then the reads of every window that overlaps the gate's words
in the same trace have finished, and the writes end long before the next
trace reads them, so no cycle has a read and a write on one address.

Memories
~~~~~~~~

The SRAMs register their inputs on the rising edge and present read data after
the falling edge. Every read therefore has half a cycle from the falling edge
to the next rising edge to pass the six-way bank mux into the next-window
register. The bank select is registered with the read.

SRAM clock pins
~~~~~~~~~~~~~~~

From release 1.2, a clock pin of an SRAM (``clk0`` of the write port,
``clk1`` of the read port) pulses exactly once in each cycle that selects its
port and in each cycle right after one, and in no other cycle. A cycle selects
a port when the port's chip select (``csb0`` or ``csb1``) is low at the
``clk_smp`` rising edge that ends the cycle. The pulse in the cycle after a
selecting cycle is the closing pulse. It meets the chip select high, so the
macro registers the deselect and closes the row of the access, as every idle
edge did in releases 1.0 and 1.1. The macro keeps the word line of an access
open while its clock pin stays low, so a pin must never stop right after an
access.

Each pin has a latch-based clock gate of its own in ``xcor_sram``
(``xcor_sram_clock_gate``, a ``sky130_fd_sc_hd__dlclkp_4``) and a select
register beside it (``select0_q`` or ``select1_q``). The register is clocked
by the gate's output and loads the inverse of the chip select at each pulse.
The gate's enable is ``~csb0 | select0_q`` for ``clk0`` and
``~csb1 | select1_q`` for ``clk1``.

In release 1.2 the rule holds in ``func`` and in ``shift``, in capture cycles
and in reset, from the first ``clk_smp`` edge after power-up on. The one
exception is that edge itself. A select register is unknown until then, so at
the first edge a pin can pulse once with its chip select high. While the core
is in reset every chip select is high, so a pin pulses only to close an access
of the cycle before the reset, and then stays low. The SRAM clock gates of 1.2
have no test enable and are not opened in ``shift``. In scan shift a pin
pulses where the shifted state drives its chip select low and in the cycle
after. In releases 1.0 and 1.1 both pins take every ``clk_smp`` edge.

From release 1.3, the gate is a ``sky130_fd_sc_hd__sdlclkp_4`` whose test
enable is ``scan_en``, the select registers are scan flops on the chains, and
the enable also takes the core reset: ``~csb0 | select0_q | ~rst_n`` for
``clk0`` and ``~csb1 | select1_q | ~rst_n`` for ``clk1``, where ``rst_n`` is
the core reset behind its synchronizer (the reset pin itself while
``test_mode`` is 1). In ``func`` and in capture cycles a pin therefore pulses
exactly once in each cycle that selects its port, in each cycle right after
one, and in each cycle that ends at an edge at which the core is in reset, and
in no other cycle. Each pulse in reset meets the chip select high, so after
any reset every row is closed and every select register holds 0, whatever
state power-up, a random start or scan shift left. The exception of the first
edge after power-up is gone, since the integration notes require the reset
after power-up, and the synchronizer keeps the core in reset at the
two edges after the release. Scan shift is the exception of 1.3. While
``scan_en`` is 1 every pin pulses at every edge, and the macros take an
access wherever the shifted state drives a chip select low. In the capture or
operating cycles after shift, up to each port's first pulse, a pin follows
its shifted select register: it pulses once in a cycle that neither selects
the port nor follows a selecting cycle where that register holds 1, and where
it holds 0 a row that the last shift edge opened stays open, and the other
port may write into it, until the port's next pulse, at the latest the first
edge of the next reset. The SRAM contents after scan are undefined, as
before, and the block is reset after scan test.

From release 1.6 (revision B1 of the 90 MHz grade), the reset term of each
enable is ``rst_n & ~reset_q`` in place of ``~rst_n``: ``~csb0 | select0_q |
release_edge`` for ``clk0`` and ``~csb1 | select1_q | release_edge`` for
``clk1``. ``reset_q`` is a register on the free ``clk_smp`` with no reset of
its own that loads ``rst_n`` at every edge, so ``release_edge`` is 1 only in
the cycle after the first edge at which the core is out of reset. In ``func``
and in capture cycles a pin therefore pulses at a ``clk_smp`` edge exactly
when its chip select is low at that edge, when its select register holds 1,
or when ``rst_n`` was 1 before that edge and 0 before the edge before, and at
no other edge. In ``func`` the last case is edge ``E0 + 2`` (`Start-up`_), the
first edge after the core leaves reset, and it meets every chip select high,
since the sweep's first write is at ``E0 + 3``. While ``rst_smp_n`` is held
low a pin pulses at most once, at the first edge of the reset and only where
its select register holds 1, however long the reset lasts. Every reset thus
gives each pin at most two pulses, one at its first edge and one at
``E0 + 2``, and after ``E0 + 2`` every row is closed and every select register
holds 0, whatever state power-up, a random start or scan shift left and also
where ``clk_smp`` stopped during the reset. No term of the enable changes but
at a ``clk_smp`` edge, except a chip select that the reset's assertion raises
in a cycle that selects the port, and the release term of every gate when a
reset asserts again between ``E0 + 1`` and ``E0 + 2``. In capture cycles
``rst_n`` is the reset pin, so a pin pulses at the first capture edge after
the tester raises ``rst_smp_n``. In the layout each ``reset_q`` is a scan flop,
so in the first capture cycle after shift it holds the shifted value, and its
gates pulse where that value is 0 and ``rst_n`` is 1. Scan shift keeps the
rule of 1.3.

Clocks and modes
~~~~~~~~~~~~~~~~

``clk_smp`` (12.5 ns) runs the core, the eight SRAMs and the write side of
the strain FIFO. ``clk_host`` (20 ns) runs the host side of both FIFOs. The
clocks are asynchronous and every crossing goes through ``xcor_sync``. In mode
``shift``, ``scan_en`` and ``test_mode`` are 1, the core's clock gates
(``xcor_clock_gate``) are open, and the reset synchronizers pass the reset
pins. The SRAM clock gates of release 1.2 are not opened in ``shift`` and
keep the rule of `SRAM clock pins`_; from release 1.3 they are opened too. In
mode ``capture`` (from release 1.3), ``test_mode`` is 1 and ``scan_en`` is 0:
every register loads its functional input, every clock gate follows its
enable, and the reset synchronizers pass the reset pins, which the tester
drives as inputs. A tester clock of 40 ns reaches both clock pins in
``shift`` and ``capture``, and in capture it pulses one clock at a time.
There are 8 scan chains, 7 on ``clk_smp`` and 1 on ``clk_host``, inserted
after the floorplan and stitched by location after global placement. From
release 1.3 every flop of the block is on a chain, the 16 select registers of
the SRAM clock gates included.

Floorplan
~~~~~~~~~

The core is sized from the synthesized netlist: 267,434 um2 of standard cells
(12 lanes, before scan) and 2,276,308 um2 for the eight SRAMs at 46% make
5.53 mm2. At 1.5:1 that would be 2880 um wide, but a row of four SRAMs
(683.1 um each) with five 50 um gaps needs 2983 um, so the row sets the width
and the core is 2983.6 x 1852.3 um (1.61:1). The die adds a 10 um margin on
every side.

===================== ========================================= ==============
row                   west to east                              orientation
===================== ========================================= ==============
north, 54.6 um        REF0, REF1, REF2, GS_EVEN                 MX, read edge
below the core top                                              facing south
south, 56.4 um        REF3, REF4, REF5, GS_ODD                  R0, read edge
above the core bottom                                           facing north
===================== ========================================= ==============

The SRAMs' top edges sit 0.8 um above a multiple of 6.9 um, where the router
reaches their pins cleanly, so each row stands a little more than the 50 um
edge space from the core edge. Each SRAM has a 10 um hard halo, and the gaps
between them carry soft blockages, so that logic stays out of the channels
that about 40 nets of each SRAM use to reach its outer edge. The central
channel (908 um between the SRAM rows) holds the logic from west to east: the input stage at
the west pins, the window, bank mux and lanes between the reference banks,
the estimator and gate control toward the gate-state banks, and the host port
at the east pins.

Pins: ``smp_*`` on the west edge, ``host_*``, ``clk_host`` and
``rst_host_n`` on the east edge, ``clk_smp`` and ``rst_smp_n`` on the north
edge at the northeast corner, and the test ports on the south edge, each
``scan_in[k]`` and ``scan_out[k]`` pair at the mouth of a gap. Signals route
on met1 to met4.

Power grid
~~~~~~~~~~

The grid has met1 rails, met4 vertical straps and met5 horizontal straps
(1.6 um wide, 27.2 um pitch, met4 straps at 27.14 um), and met5 straps over the SRAMs drop onto their
met4 ``vccd1`` and ``vssd1`` pins. The block's supply pins are its met5
straps; the rest of met5 is left to the top level.

Timing budgets
~~~~~~~~~~~~~~

The tightest paths at ss, with 5% derates and the SRAM's typical view derated
by 10% (so these are estimates):

=============================== ================================ =============================
path                            budget                           plan
=============================== ================================ =============================
reference read, clk1 fall to    6.25 ns less 0.375 ns            SRAM clock-to-output 0.58,
next-window register                                             about 1.4 mm of wire, six-way
                                                                 mux; helped by the REF clock
                                                                 offset of the skew schedule
gate-state register to the      12.5 ns less 0.375 ns and the    offset add and decode about
reference address pins          SRAM setup                       2.8 ns, 2.6 mm of wire
lane input to ``C(k)``          12.5 ns less 0.375 ns            8x8 product, then accumulate,
                                                                 in two stages
one filter or estimator stage   12.5 ns less 0.375 ns            at most about 8 ns of logic
=============================== ================================ =============================
