R65 to R70: wide tree drivers, the delay buffer's read pins, and the flow put together
======================================================================================

R65 is R64's flow with the reset trees' wide drivers (``buf_12`` repeaters,
and a ``buf_12`` for any driver with a load beyond 200 um). R66 adds a
held buffer at each read pin of the delay buffer and raises the routed
repairs' setup margin to 0.6 ns. R67 is R66 with the held corners of the
opening above the host pocket (R62). All three ran at 8 threads at 10.0 ns.

R65: the window's read paths
----------------------------

The trees came out as in R64, with core recovery at +4.113 ns, but setup
fell to +0.347 ns. The worst 60 ends were the delay buffer's read data into
the window's ring words, each behind 14 buffers of the route stage's
repairs (3.2 ns of the path):

.. code-block:: text

   0.528    8.586 v u_delay_buffer.u_macro/dout1[15] (sky130_sram_2kbyte_1rw1r_32x512_8)
   0.221    8.807 v wire23240/X (sky130_fd_sc_hd__buf_2)
   0.244    9.051 v wire22323/X (sky130_fd_sc_hd__buf_2)
   0.159    9.210 v max_cap22313/X (sky130_fd_sc_hd__buf_1)
   ...
   0.378   11.763 v rebuffer13947/X (sky130_fd_sc_hd__buf_4)
   0.347   slack (MET)

The read pins stand on the delay buffer's east edge (x 468.1 um), against
the ring region (x 474.6 to 555.8 um), which is full. The repairs' buffers
stood at x 556 um, 88 um from the pins, where the SRAM's own limit of
0.028 pF less the route stage's 30% margin cannot be met, so each round
added another buffer at the same place (RSZ-9601 on ``dout1[6]`` and seven
more). R64 had the same chains and read +0.507 ns only because its
placement was luckier.

R66: a buffer at each read pin
------------------------------

The placement stage now puts a ``buf_6`` 8 um east of each of the 32 read
pins, in the ring region, moves the pin's loads onto it and holds the pin's
net. The routed repairs work every end below +0.6 ns, where they worked
those below +0.2 ns, since the grade's aim is +0.5 ns at sign-off and the
corner sessions read sign-off's setup to the picosecond. The window's read
paths left the worst list. The sign-off's slack check on R66 at 100 MHz:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 64 s
   PASS  electrical   19 of 19 items passed, 134 s
   PASS  slack        42 of 42 items passed, 135 s
   figures: period_ns=10 setup_slack_ns=0.57665 hold_slack_ns=0.085611

Two faults of the final stage showed on R66. Its hold fix looked an SRAM
pin up by the timer's name, which lacks the database's escapes, and stopped;
it now takes the timer's pin directly. It then stopped on the output port
``ahb_hrdata[29]``, within 0.05 ns of a hold miss at ff, which has no cell
pin to buffer; a port is now reported and left as it is.

R67: the flow put together
--------------------------

.. list-table:: Route stage at 10.0 ns, on the sign-off's extractor
   :header-rows: 1

   * - figure
     - R59
     - R64
     - R65
     - R66
     - R67
   * - placed setup at ss (ns)
     - +0.658
     - +0.658
     - +0.658
     - +0.658
     - +0.756
   * - setup at ss / hold at ff (ns)
     - +0.231 / +0.043
     - +0.507 / +0.086
     - +0.347 / +0.067
     - +0.577 / +0.086
     - +0.909 / +0.093
   * - core recovery at ss (ns)
     - +0.231
     - +3.662
     - +4.113
     - +4.185
     - +5.052
   * - removal at ff, core / fabric (ns)
     - +0.189 / +0.253
     - +0.605 / +0.519
     - +0.624 / +0.512
     - +0.589 / +0.511
     - +0.548 / +0.523
   * - ``clk`` latest and skew at ss (ns)
     - 3.235 / 0.389
     - 3.229 / 0.383
     - 3.337 / 0.411
     - 3.464 / 0.542
     - 3.344 / 0.424
   * - global routes, tracks over
     - 12 / 10 / 63
     - 7 / 12 / 69
     - 15 / 21 / 72
     - 8 / 7 / 79
     - 8 / 10 / 33

R59's figures are the sign-off's (``make clocks`` on its parasitics); the
others are the route stage's corner sessions. In R67 the core synchronizer
stands at (546.2, 864.9) um and the trees have 5 levels (57, 14, 6 and 4
buffers and the top, 24 repeaters) and 4 levels (33, 5 and 1 and the top,
2 delay cells). The worst setup end is now the host's write data into
``coef_macro[3]``'s ``din0``, 3 mm across the die.

What was not right
------------------

* R67's first two global routes end 8 and 10 tracks over, against R62's 4
  and 9 on release 1.4's flow. Seven of the first route's 8 edges lie just
  east of the held corner at the delay buffer (x 490 to 504 um, y 635 to
  669 um), where the cells kept out of the corner now stand, among them a
  leaf net of the fabric tree.
* The router's crosstalk estimate on the global routes flagged one core tree
  net in each of R65 (``core_reset_net_repeat_7``, 0.62 of the supply) and
  R67 (``core_reset_net_repeat_11``, 0.73 and 0.66), each a ``buf_12``
  repeater's branch. On the detailed wires no tree net was flagged in the
  later rounds. No sign-off check reads crosstalk.
* R66's ``clk`` skew at ss, 0.542 ns, was over the 0.45 ns aim (limit
  0.6 ns); R67's is 0.424 ns.

R67's sign-off checks, and R69 and R70
--------------------------------------

The sign-off's physical checks of ``rdt_100`` on R67 (all but the bench,
mutant, DRC and LVS checks) failed electrical alone:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 213 s
         fail slew/func/ss_100C_1v60: 3 pins over; worst u_host_if.count_settle[0]$_DFF_PP0_/D 0.8207 ns (at most 0.75), u_fabric_reset.first$_DFF_PN0_/D 0.8149 ns (at most 0.75)

Synthesis ties both synchronizers' first flops, a host register and the
write masks of every SRAM to one constant 1. The reset stage had moved both
first flops, so the buffer that the repairs gave that branch of the net
stood among three loads up to 570 um apart. The flow's timer leaves constant
nets unchecked, and sign-off does not. Each first flop now takes a tie cell
of its own beside it.

R69 stopped at the antenna stage, whose slew fix found a core tree net over
the limit (``core_reset_repeat_12/A`` at 0.94 ns) and, as it must, named the
net and stopped. The reset stage had placed two repeaters of one branch on
its straight line through the delay buffer; legalization put one east of the
macro and the other west of it, and their net took 1,913 um of wire. A
branch that would cross a macro now turns round the nearest corner of the
macro's halo, and the placement stage stops on any tree branch longer than
1.5 times the 400 um bound after legalization (R70: longest 390 um).

.. list-table:: R70, route stage at 10.0 ns on the sign-off's extractor
   :header-rows: 1

   * - figure
     - R67
     - R70
   * - setup at ss / hold at ff (ns)
     - +0.909 / +0.093
     - +0.767 / +0.075 (sign-off slack check: +0.76694 / +0.074695)
   * - core recovery at ss, removal at ff core / fabric (ns)
     - +5.052, +0.548 / +0.523
     - +5.055, +0.533 / +0.521
   * - ``clk`` latest and skew at ss (ns)
     - 3.344 / 0.424
     - 3.363 / 0.459
   * - global routes, tracks over
     - 8 / 10 / 33
     - 19 / 21 / 28

R70's electrical, slack and antenna checks of ``rdt_100`` pass. Its first
global route overflows on the gcells just east of the held corner at the
delay buffer (x 490 to 504 um, y 635 to 669 um) and along the row under the
buffer's lower edge (x 441 to 469 um), among 113 cells of which 59 are
repair buffers (``remap``, ``rebuffer``) and none belongs to a reset tree.
The ``clk`` skew is 9 ps over the 0.45 ns aim and within the 0.6 ns limit.

