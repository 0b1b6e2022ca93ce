R56: the 100 MHz flow, its final hold repair and the delay cells' share
=======================================================================

R56 is a clean clone of commit 49f49dd: R54's synthesis without the
full-adder cells, stand-ins within 0.20 pF, and leaves within 0.12 pF in
place of 0.14 pF after R54's clock slew miss. Placement ended at +0.658 ns
at ss, as in R54, since the netlist and the placement are the same.

Layout
------

The clock stage put 328 and 58 delay cells on ``clk`` in two rounds, and
ended with 0.309 ns of skew on the clock wires at ss. The global routes
ended 12, 10 and 63 tracks over (release 1.3: 4, 8 and 71), with no rule
dropped, and detailed routing with 0 violations.

The route stage's corner timing read setup +0.231 ns at ss and hold -0.003
ns at ff. The worst setup end is the core reset's release into
``coef_macro[3].enable1`` (recovery), 9.5 ns through about 30 buffers from the
synchronizer at x 1,110 um, y 729 um to the die's north edge; R54 had the
same path at +0.447 ns. The worst ends by stage and unit at the route
stage:

.. code-block:: text

   unit                  edge step                             ends   worst   skew uncert    ocv  logic buffer   wire
   resets                   - reset recovery                      2     229   -289    350    440    307   7914    352
   coefficient store     3, 4 coefficient capture                19     640   -752    350    355   1935   4231    596
   NCO and mix             10 rounding                            6     643   -297    350    376   6668    118    441
   delay model           1, 2 one-cycle loop and pair issue      59     664   -245    350    373   4629   1804    677
   interpolator             6 carry-save tree                    60     701   -181    350    384   5907    896    562
   NCO and mix              2 NCO phases                          5     767   -278    350    375   4727   1804    631
   window                3, 4 read data and snapshot             27     786   -318    350    232   1623   2376    321
   delay model           load load check                          6     821   -316    350    377   5901    367    956
   NCO and mix              8 NCO table lookups                   7    1015    -30    350    390   4320   2263    806
   window                   1 prefetch ring                       8    1122   -302    350    359   4969   1335    516
   clock gates              - gate enables                        1    1226  -1803    350    295   2843   2108    547

Hold at ff
----------

The sign-off's slack check failed one end at ff, by 0.003 ns in both
configurations::

    fail hold/func/ff_n40C_1v95: -0.003261 ns (at least 0), u_host_if.staging[0].value[2]$_DFF_PP0_/Q
      to u_host_if.overrun_count[12]$_DFF_PP0_/SCD; 1 of 10851 endpoints miss

The routed repairs extract both corners with the slow corner's rules, and
had read this scan input at +0.035 ns, where they stopped raising hold.
The final stage now extracts with the fast corner's own rules and puts a
delay cell (``dlygate4sd1_1``) at every end within 0.05 ns of a hold miss
whose setup at ss has 1 ns of room (commit dfe9a92). R56's final stage ran
again with it and took three scan inputs of the host's status counters, and
the sign-off's slack, clocks and electrical checks then passed in both
configurations:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at ss
     - hold at ff
     - clock latency / skew at ss (sign-off)
     - clock slew at tt
   * - ``rdt_100``
     - +0.231 ns
     - +0.043 ns
     - 2.886 / 0.370 ns
     - 118.8 ps
   * - ``rdt``
     - +1.668 ns
     - +0.043 ns
     - 2.886 / 0.370 ns
     - 118.8 ps

Delay cells' share
------------------

``make pad-fit`` times every ``clk`` register on the clock stage's
extracted clock wires and again on the final layout, and fits the growth
per ns of clock path without delay cells (a) and per ns of delay cell (b).
A leaf early by a lead L ends level with the latest once routed when it is
padded to L (1 + a) / (1 + b), so the share is (a - b) / (1 + b). The
errors are by leaf, and understate the spread between layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - registers
     - a
     - b
     - rms
     - share
   * - release 1.3 (R52, sign-off parasitics)
     - 4,872
     - 0.151 +/- 0.001
     - -0.005 +/- 0.013
     - 0.045 ns
     - 0.157
   * - R54 (own extraction)
     - 4,872
     - 0.140 +/- 0.001
     - 0.117 +/- 0.010
     - 0.040 ns
     - 0.021
   * - R56 (own extraction)
     - 4,872
     - 0.130 +/- 0.001
     - 0.168 +/- 0.011
     - 0.042 ns
     - -0.032

On R56 the padded registers grew 0.364 ns and the others 0.345 ns, so
the padded leaves, aimed 0.10 of their lead past the latest arrival on the
clock wires, grew more than the plain ones once routed, not less. The script was seen failing on a missing parasitics file, on a file
that holds one net, on fewer than 100 registers and with the period
unset.

R58 took the share that R56's fit gave, -0.03 in place of 0.10, on the same
netlist and placement (a clone of commit c4ae4f2 with that setting alone
changed). The clock stage then put 255, 61 and 4 delay cells on ``clk``
(R56: 328 and 58) and ended with 0.359 ns of skew on the clock wires (R56:
0.309). Once routed, the route stage read:

.. list-table::
   :header-rows: 1

   * - run
     - share
     - ``clk`` at ss, latest / skew
     - global routes
     - setup at ss / hold at ff (route stage)
   * - R56
     - 0.10
     - 3.235 / 0.389 ns
     - 12 / 10 / 63
     - +0.231 / -0.003 ns
   * - R58
     - -0.03
     - 3.282 / 0.465 ns
     - 11 / 12 / 73
     - +0.247 / +0.091 ns

The fitted share made the skew worse, past the grade's aim of 0.45 ns, so
the flow keeps 0.10. The fit's b moves by 0.17 between layouts of the same
design (table above), and with it the share, so a share fitted on one
layout does not carry to the next. We stopped R58 after the route stage.
