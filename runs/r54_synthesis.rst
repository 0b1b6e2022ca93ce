R54 and R55: synthesis for the 100 MHz grade
=============================================

Run R53 placed release 1.3's sources at 10.0 ns and found the
interpolator's carry-save trees worst, eight levels of the kit's full-adder
cells at 1.0 to 1.2 ns each (``runs/r53_first_read.rst``). Both runs below
keep the RTL as it is and change only what synthesis is asked for, then
run the whole flow at 10.0 ns. Both use the same floorplan, pins, scan and
clock stage as release 1.3, with one change to the clock tree found in R54.

R54: no full-adder cells
------------------------

R54 kept the kit's full-adder cells out of synthesis (``fa_1``, ``fa_2``,
``fa_4``), so that every compressor bit became XOR and majority gates.

* Synthesis gave 37,263 cells (R53: 32,624) and placement ended at +0.658
  ns at ss, with the carry-save tree at +0.749 ns and the frequency
  shifter's rounding worst.
* The clock stage stopped in its second balance round with DRT-0073: a
  delay cell in the window's ring region had its input pin shut in by
  neighbouring leaves, delay cells and the reserved met4 tracks.

The balance had put delay cells on 555 of the 579 ``clk`` leaves, against
300 in release 1.3. Two leaves were 0.2 ns later than any other on the clock
wires (3.077 and 3.037 ns against 2.859 ns). Both hung below stand-in
``clk_free_17``, which drove two lone SRAM enable registers
(``coef_macro[7].enable0`` and one beside another macro) 1,170 um of star
wire apart, within the stand-in's 0.40 pF. Its bank driver sat between them
and its stage took 0.547 ns. With ``tree_free_load`` at 0.20 pF those
registers get stand-ins of their own:

.. code-block:: text

   tree_free_load 0.40 pF:  reference 3.077 ns, round 1 555 delay cells, round 2 215, DRT-0073
   tree_free_load 0.20 pF:  reference 2.848 ns, round 1 316 delay cells, round 2 68, stage passed

With that change R54 routed with 0 violations. The flow's own corner timing
of the routed layout read setup +0.449 ns at ss and hold +0.073 ns at ff,
``clk`` at ss 3.268 ns latest with 0.417 ns of skew. The global routes
ended 20, 18 and 56 tracks over (release 1.3: 4, 8 and 71), at the opening
above the host pocket (the host's staging nets) and beside the delay model
east of it. The sign-off's slack and electrical checks passed on this
layout at 100 MHz (setup +0.449 ns, hold +0.073 ns), and its clocks check
failed on one register's clock slew at tt (157 ps against 150).

R55: synthesis at 9.0 ns
------------------------

Synthesis times its netlist with its own estimate of the layout. At 10.0 ns
that estimate gave 0.04 ns to spare, where placement found 0.311 ns with
ideal clocks and the tree then took another 0.25 ns. R55 keeps the
full-adder cells and gives synthesis ``clk`` at 9.0 ns, 1.0 ns under the
grade's period, so that it builds the fast paths itself and keeps the
compact cells wherever they fit. The layout is still timed at 10.0 ns.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - cells
     - placed setup at ss
     - carry-save tree at placement
   * - R53
     - 10.0 ns, full adders
     - 32,624
     - +0.311 ns
     - +0.311 ns
   * - R54
     - 10.0 ns, no full adders
     - 37,263
     - +0.658 ns
     - +0.749 ns
   * - R55
     - 9.0 ns, full adders
     - 33,440
     - +1.127 ns
     - +1.126 ns

R55's carry-save trees keep 2,164 full-adder cells off their critical
levels. The 200 worst ends at placement spread over every unit within
0.23 ns of each other:

.. code-block:: text

   unit                  edge step                             ends   worst   skew uncert    ocv  logic buffer   wire
   interpolator             6 carry-save tree                    69    1126      0    350    373   6214    459    527
   NCO and mix              9 mix products                       29    1141      0    350    375   5488   1243    456
   delay model           load load check                          4    1158      0    350    373   5464    331   1450
   delay model           1, 2 one-cycle loop and pair issue      37    1174      0    350    372   5580    779    780
   NCO and mix             10 rounding                            9    1182      0    350    376   5870    719    696
   NCO and mix              8 NCO table lookups                  32    1205      0    350    380   3813   2633    818
   NCO and mix              2 NCO phases                          8    1210      0    350    372   4838   1499    627
   interpolator             7 final add                           5    1262      0    350    370   6406    161    597
   window                   1 prefetch ring                       7    1357      0    350    358   4887   1476    483

R55's clock stage passed (0.280 ns of skew on the clock wires), but its
first global route ended 155 tracks over on 148 edges and the second 367,
most of them at x 1,000 to 1,150 um and y 650 to 750 um, where the delay
model and the frequency shifter spread 455 cells against R54's 237 in the
same box. The faster netlist has more and wider adders there. We stopped
R55 in detailed routing and kept R54's synthesis, which costs 3,800 cells
and 0.47 ns of placed slack against R55 but routes.
