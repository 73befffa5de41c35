r01: first synthesis at full size
=================================

The first synthesis of the whole RTL (16 lanes) at 12.5 ns on the ss library
gave 32,200 cells and 5,545 registers. The report's worst path, with ideal
clocks and wires by fan-out, missed by 1.735 ns::

   Endpoint u_estimator/log_energy[11][1]  slack -1.7352
   Startpoint u_correlator/gen_lane[11].u_lane/energy[2]
   ... 31 cells: leading-one search, normalizing shift, table ...
   13.5250 arrival, 11.7899 required

Cells by unit:

============== ====== =========
unit           cells  registers
============== ====== =========
u_correlator   16,038 2,451
u_estimator    8,874  821
u_fir          1,725  376
u_gatectl      1,616  334
u_host         1,625  778
u_refstore     1,130  535
other          1,192  250
============== ====== =========

The logarithm took the leading-one search, the normalizing shift and the
table lookup in one stage. It was split in two (leading one and mantissa,
then table and score), and the divider's last quotient bit now goes straight
into the result register, so the estimator result still lands at ``t0+20``.
Synthesis of the changed RTL gave 32,707 cells and met 12.5 ns by the
synthesis tool's own layout estimate; run r02 placed it.
