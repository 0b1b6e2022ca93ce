R53: release 1.3's RTL placed at 100 MHz
=========================================

R53 places release 1.3's sources (RTL, floorplan and flow of commit
956cdfb) with ``clk`` at 10.0 ns and the crossings and reset inputs bounded
to 10.0 ns, before any change for the 100 MHz grade. Synthesis, the
floorplan, global placement with the scan chains, placement with its
sizing-only repair and the clock tree ran as in release 1.3. The 200 worst
ends at ss were read with ``make timing-read READ_STAGE=4_place`` and from
the clock tree stage's own report, and sorted by ``flow/endpoint_stages.py``.

Synthesis gave 32,624 cells against the 85 MHz netlist's 31,070, since it
now times every path against 10.0 ns. Placement ends at +0.311 ns of setup
at ss with ideal clocks, and the tree stage at +0.058 ns with the built tree
and placement wires, against +0.705 ns placed at 11.764 ns in release 1.3.

Where the time goes
-------------------

At placement (ideal clocks, so no skew share; OCV is the 5% late derate on
the data path):

.. code-block:: text

   unit                  edge step                             ends   worst   skew uncert    ocv  logic buffer   wire
   interpolator             6 carry-save tree                    80     311      0    350    404   7274    196    375
   interpolator             7 final add                           5     671      0    350    401   6558    567    653
   delay model           1, 2 one-cycle loop and pair issue      65     714      0    350    391   6040    822    657
   NCO and mix             10 rounding                            8     741      0    350    396   6449    719    510
   NCO and mix              2 NCO phases                          4     746      0    350    394   5813    985    545
   delay model           load load check                          5     758      0    350    396   6390    428    859
   NCO and mix              8 NCO table lookups                  18     760      0    350    401   4500   2210    897
   window                   1 prefetch ring                      14     769      0    350    383   5243   1479    625
   NCO and mix              9 mix products                        1    1025      0    350    389   5331   1856    316

After the clock tree (propagated clocks, placement wires; a negative skew
share is lost to a capture clock that arrives early):

.. code-block:: text

   unit                  edge step                             ends   worst   skew uncert    ocv  logic buffer   wire
   interpolator             6 carry-save tree                    75     219    -78    350    406   7304    161    380
   delay model           1, 2 one-cycle loop and pair issue      61     299   -248    350    394   6026    636    901
   interpolator             7 final add                           5     432   -203    350    400   6737    348    638
   NCO and mix             10 rounding                            8     434     60    350    410   6878    415    656
   NCO and mix              8 NCO table lookups                  23     440   -363    350    395   4298   2329    846
   NCO and mix              2 NCO phases                          4     450    180    350    417   5986   1168    675
   coefficient store     3, 4 coefficient capture                 7     488   -678    350    368   4771   1708    579
   window                   1 prefetch ring                      10     568   -163    350    384   5105   1345    812
   egress                  11 egress register                     2     750   -383    350    124      0   1765    147
   NCO and mix              9 mix products                        4     793   -276    350    387   5095   2194    187

Cause
-----

The worst 80 ends are the interpolator's carry-save tree (edge 6), where
each filter lane reduces 40 product words to two in eight levels of 3:2
compressors. Synthesis maps each compressor bit to the kit's full-adder
cell, whose sum output takes 1.0 to 1.2 ns at ss, so logic alone is 7.3 to
7.7 ns of the stage. The worst path, from ``tap[1].product_sum[6]`` to
``partial_word[0].partial_bit[7]``:

.. code-block:: text

   0.637    0.637 v .../tap[1].product_sum[6]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
   1.226    1.863 ^ _56018_/SUM (sky130_fd_sc_hd__fa_2)
   0.980    2.843 v _56020_/SUM (sky130_fd_sc_hd__fa_2)
   1.117    4.217 ^ _56023_/SUM (sky130_fd_sc_hd__fa_2)
   1.133    5.442 ^ _56028_/SUM (sky130_fd_sc_hd__fa_2)
   1.003    6.445 v _56055_/SUM (sky130_fd_sc_hd__fa_2)
   0.828    7.273 v _56056_/COUT (sky130_fd_sc_hd__fa_2)
   0.970    8.844 v _57429_/SUM (sky130_fd_sc_hd__fa_2)
                    0.311   slack (MET)

The final add (edge 7) and the frequency shifter's rounding carry the same
cells in their carry chains. The delay model's loop, the table lookups and
the prefetch ring's write port follow within 0.5 ns, and the coefficient
capture beside the SRAM pins loses most to skew (0.68 ns), as the
specification expects of the read data after the falling edge.

The stage budget itself is not short: no unit needs a stage boundary moved.
The carry-save tree needs faster compressor cells, which is a mapping
choice of synthesis and not a change of the RTL.
