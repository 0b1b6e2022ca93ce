Runs R35 to R39: the clock tree's spine and bypasses, guards at the SRAMs
==========================================================================

Each run is a clean clone of the commit named, with an empty ``build/``
under ``/var/cache``, built at 8 threads. The trials between them were run
at 4 threads on a copy of a run's placement or placed tree, with the
stages before the one under trial taken over unchanged; they are named
after the run whose database they used and are not release runs.

R35: commit 797c780 (the flow of release 1.1)
---------------------------------------------

A clean build of the flow of commit 711e058, which R34's record lists as
not run. Its clock stage read the same 3.097 ns and 0.420 ns of skew at ss
on the clock wires as R34, and its final DEF (``6_2_final.def``) is
identical, byte for byte, to R34's (sha256 6ddfd442...). Its sign-off was
stopped in the routing check once R36 had started, so its only sign-off
result is R34's, on the same layout.

Where R34's tree lost its time
------------------------------

On R34's layout and the sign-off's ss parasitics, the latest clk registers
sat in the south-west pocket (the host response bank, 3.600 ns; the delay
model's pending bank, 3.592 ns), while the mean arrival was 3.085 ns. The
path to the host response gate ran from the root on the south edge (x
1,598.5 um) to the first inverter at the gates' centroid (1,291.7, 984.6),
307 um west of the pin, then west and back south: about 2,560 um of wire
for 1,670 um of distance. The east half's branches started at the same
inverter and came back east across the spine. Of the 22 banks that the
hoisting on the routed clock wires refused for load, several were among the
latest, and banks below a parity buffer could not be hoisted at all.

On the clock wires alone the clock stage had read the tree at 3.097 ns;
the sign-off's parasitics, with the signals routed, at 3.600 ns. The
extracted capacitance of the top trunks rose by 30 to 70% between the two
(``clk_top_610_net`` 0.135 to 0.211 pF): about a third of the rise is
ground capacitance and two thirds coupling to signal nets, spread over 95
to 190 nets a trunk, most of them under 0.5 fF each, as crossings on the
layers above and below give.
Wider guards on the trunks' own layers would remove only part of it, so no
trial of them was made.

Trials on R35's placement
-------------------------

``make tree-budget-placed`` figures (placement estimates) and the clock
stage's figures on the clock wires, clk at ss:

.. list-table::
   :header-rows: 1

   * - trial
     - latest at placement, ns
     - clock wires: latest / skew, ns
     - result
   * - R35 as built
     - 3.808
     - 3.097 / 0.420
     -
   * - a second root on the port for the heads of the south row band (82
       heads)
     - 3.978
     - not run
     - rejected: the port's load doubled and the far tree's first inverter
       moved to (932.9, 1,202.2)
   * - the root drives an edge branch along the south strip as well (26
       heads, then 6)
     - 3.859 and 3.735
     - not run
     - rejected: the branch zig-zagged between the pocket and the channels
       and the root slowed (0.50 ns against 0.44)
   * - the first inverter above the pin, at the centroid's height
     - 3.700
     - 3.052 / 0.446 (hclk 2.385 / 0.499, against 2.322 / 0.424)
     - kept for clk only
   * - the same, and bypass buffers for banks refused for load or below a
       parity buffer
     - 3.513
     - 2.850 / 0.420, 147 delay cells against 411
     - kept

Commit ce6e6e4 takes the last row (``tree_spine_ports``, ``tree_bypass``)
and adds guards round the SRAMs' signal pins while the trunks route.

A trial of a further final-stage step, which took up the signal nets within
0.6 um of a trunk and routed them again inside guards, left 30 such nets on
R34's antenna database against 29 before (the congested corner at the delay
buffer's south-east needs the unguarded route); it was not kept.

R36: commit ce6e6e4, final stage of e4b7e90
-------------------------------------------

Built from an empty ``build/`` through the final stage. The antenna stage
ended with ``ahb_hresp`` at 0.77 ns against the slew limit of 0.75 at ss,
behind a held ``buf_1`` 136 um from its pin, which the antenna stage's slew
ECO leaves (an output). Commit e4b7e90 gives the final stage a larger port
buffer for every output within 0.05 ns of the limit; the clone was brought
to it and the final stage ran again (two ports, ``buf_1`` to ``buf_2``, 0
slew violations). Then ``make signoff SIGNOFF_ARGS=--record``::

    PASS  drc          3 of 3 items passed, 1208 s
    SIGNOFF PASS rdt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    CHECK FAIL audit: 41 clock trunks violations
    CHECK PASS utilization: 47.9% at the start, 50.2% at the end
    CHECK PASS clocks
    CHECK PASS latency: 11 cycles in all 11 runs
    CHECK PASS xcheck
    CHECK PASS scan

``make clocks``: clk 3.273 ns and 0.556 ns of skew at ss. Audit: 41 faults,
31 trunk via pads 0.54 to 0.565 um from an SRAM's obstruction and 10 met2
jogs in two trunks (``clk_top_622_net``, ``clk_top_639_net``); none of the
north row's pin vias of R34. Global route (route-stage log, GRT-9010):
first 335 tracks on 204 edges, second 286 on 160, routed repair 28 on 28.

R37: commit e4b7e90
-------------------

A clean build of R36's flow through the final stage. Its antenna and final
DEFs are identical to R36's (sha256 5c232f07... and d426e8bd...), so R36's
sign-off stands for a build of e4b7e90 from an empty ``build/``; R37 was not
signed off on its own.

Trial on R36's placed tree
--------------------------

The clock stage with guards round the SRAMs' obstructions on met3 and met4,
and with trunks off met3 and met4 routed again in the close passes: 0
shapes off the layers, but 2 reserved-track uses, by two leaves that reached
an SRAM clock pin across the reserved track beside the SRAM, since the
guard on met4 closed the corridor along its side. With the obstruction
guards on met3 only: 0 off the layers, 0 reserved-track uses, 55 close
pairs at the end of the clock stage (mostly trunks against leaves, which
the route stage takes up again), clk 2.856 / 0.428 ns. Commit e05ff34.

R38: commit e05ff34
-------------------

Built from an empty ``build/`` by ``make finish``, then ``make signoff
SIGNOFF_ARGS=--record``, ``signoff run signoff/rdt.toml --release --out
build/signoff_release`` and ``make handoff`` in the same clone, with no
change to the flow in the clone. It was release 1.1's release run until
R39.

Layout figures (stage logs):

* Clock tree: 8 bypasses from placement, 10 from the routed clock wires (2
  of the first replaced by a higher one), 16 in the layout; 157 delay cells
  on clk and 21 on hclk (R34: 411 and 21); 1,090 tree cells and gates, 504
  trunks. On the clock wires: clk 2.856 ns latest, 2.428 earliest (0.428
  skew); hclk 2.286 / 1.893 (0.393).
* Global route (GRT-9010): first 353 tracks over on 214 edges, second 258
  on 134, routed repair 4 on 4; no rule dropped (no GRT-0273). R34: 363 on
  229, 285 on 139, 40 on 36. 334 of the first route's 353 tracks lie in x
  380 to 640 um, y 560 to 760 um, where the pocket meets the opening at the
  delay buffer's south-east corner (``r38_congestion_first.png``), and the
  rest in a line at x 2,000 to 2,200 um in the central band, below the
  channel between columns 2 and 3.
* 0 trunks and 0 tree cells changed after the clock stage; antenna stage 0
  violations after its first route and 0 without the guards; final stage:
  four output ports' buffers from ``buf_1`` to ``buf_2`` (``ahb_hrdata[5]``,
  ``[7]``, ``[19]``, ``ahb_hresp``), 0 antenna, 0 routing and 0 slew
  violations.
* Audit: 10 faults, all in one pair of trunks: ``clk_L1_97_net``'s met4
  wire at (508.15, 1,001.83) to (508.45, 1,032.73) runs 0.365 to 0.39 um
  from ``clk_top_625_net``'s wire and via beside that net's pin. The via is
  pin access for its own net, but the wire passes it beyond the reach of
  its own pins, where the guards stand open for those pins. The close
  passes take ``clk_L1_97_net`` up three times and route it the same way.
  0 shapes off met3 and met4, 0 reserved-track uses, 0 padding faults.

``make signoff SIGNOFF_ARGS=--record``::

    PASS  lvs          10 of 10 items passed, 680 s
    PASS  drc          3 of 3 items passed, 1237 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rdt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    CHECK FAIL audit: 10 clock trunks violations
    CHECK PASS utilization: 47.9% at the start, 50.2% at the end
    CHECK PASS clocks
    CHECK PASS latency: 11 cycles in all 11 runs
    CHECK PASS xcheck
    CHECK PASS scan

Recorded figures (``runs/signoff.csv``): setup +0.967 ns, hold +0.050 ns,
173.0 mW, 428,859 um2 of cells, 3.49 m of wire; 30,467 cells by the size
check. The ir check gives 2.09% (37.6 mV) on VDD and 1.90% on VSS; the
clocks check's sharp edges 124.2 ps at tt (at most 150). ``make clocks``:
``clk`` 3.303 / 2.741 ns (skew 0.562) at ss, 1.914 / 1.520 (0.394) at tt,
1.306 / 1.015 (0.291) at ff; ``hclk`` 2.584 / 2.059 (0.525) at ss; worst
tree slew 0.410 ns at ss. Scan: eight chains (653, 654 x 6 and 424 flops),
all three patterns pass.

``make tree-budget`` (sign-off's ss parasitics) puts the latest register in
coefficient column 1's north enable bank, behind a stand-in: root 0.335 ns,
five top inverters 1.754, the stand-in 0.367, a bank driver 0.486, the leaf
and its wire 0.362.

``make handoff`` (exit 0): rdt.gds 100,591,714 bytes, rdt.lef 123,333,
rdt.v 5,701,737, rdt_func.sdc 95,463, rdt_shift.sdc 95,563, Liberty ss
510,446 / tt 576,638 / ff 588,372, SPEF ss 71,271,021 / tt 69,872,388 / ff
68,583,971, audit.txt 1,969. Checks: parasitics, abstract (207 reserved
tracks open, 0 obstructed, 2.10 million shapes covered, antenna areas equal
on 212 pins), SDC and the timing views at each corner pass; the audit that
it copies fails as above (make handoff runs it and goes on). ``make notes
RUN=R38`` wrote the integration notes' tables.

Release run, ``signoff run signoff/rdt.toml --release --out
build/signoff_release`` in the same clone, after ``make signoff``::

    PASS  antenna      1 of 1 items passed, 92 s
    PASS  electrical   19 of 19 items passed, 108 s
    PASS  lvs          10 of 10 items passed, 901 s
    PASS  drc          3 of 3 items passed, 1666 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdt: 30 passed; not applicable: frozen, rebuilt, levels, faults

with exit status 0.

Trials on R38's placed tree
---------------------------

Two changes to the close passes, each judged by the trunk pairs closer than
0.6 um at the end of the clock stage (trunks are fixed wire from there on,
so such a pair reaches the final layout; R38 had one, the pair above):

* Of two trunks close to each other, only one taken up: the clock stage's
  DEF came out identical to R38's, since the pair's other trunk is close
  only at its own pin access and was never taken up.
* The guards round other trunks left open only 0.8 um round the pins of a
  trunk that waits to be routed, in place of 1.5 um: R38's pair went, but
  another came (``clk_trim1_71_net`` against ``clk_L1_373_net``, one shape),
  with 50 close shapes in 9 nets in all. Not kept; no layout was built
  from it.

.. figure:: r38_congestion_first.png
   :width: 600

   Overflow of R38's first global route per gcell (yellow 1 track, red 10
   or more) over the nine SRAMs, drawn by ``flow/congestion_map.py``.

R39: commit 273fcf8, the release run
------------------------------------

The flow of R38 with the close passes of the second trial above changed:
only trunks close to another trunk count (one of each pair), or trunks off
met3 and met4, in up to five passes, and the guards round other trunks
stand open 0.8 um round a waiting trunk's pins in place of 1.5 um. On R38's
placed tree (trial, 4 threads) the clock stage ended with no pair of
trunks closer than 0.6 um and 106 close shapes against leaves only.

Built from an empty ``build/`` by ``make finish``, then ``make signoff
SIGNOFF_ARGS=--record``, ``signoff run signoff/rdt.toml --release --out
build/signoff_release`` and ``make handoff`` in the same clone, with no
change to the flow in the clone.

Layout figures (stage logs):

* Clock tree: as R38 up to the final trunk route (8 bypasses from
  placement, 10 from the routed clock wires, 16 in the layout; 157 delay
  cells on clk and 21 on hclk). The first count after the final trunk
  route found no trunk close to another trunk and none off the layers, so
  no pass ran. On the clock wires: clk 2.856 ns latest, 2.429 earliest
  (0.427 skew); hclk 2.290 / 1.893 (0.397).
* Global route (GRT-9010): first 341 tracks over on 213 edges, second 261
  on 135, routed repair 17 on 17; no rule dropped (no GRT-0273). 318 of the
  first route's 341 tracks lie in x 380 to 640 um, y 560 to 760 um, at the
  delay buffer's south-east corner (``r39_congestion_first.png``).
* 0 trunks and 0 tree cells changed after the clock stage; antenna stage 0
  violations after its first route and 0 without the guards; final stage:
  ``ahb_hrdata[19]`` and ``ahb_hresp`` from ``buf_1`` to ``buf_2``, 0
  antenna, 0 routing and 0 slew violations.
* Audit: 0 faults. 29,318 trunk shapes, 0 off met3 and met4 beyond 1.5 um
  of a pin, 0 of the 14,427 outside pin access closer than 0.6 um to
  another net, 0 reserved-track uses, 0 padding faults.

``make signoff SIGNOFF_ARGS=--record``::

    PASS  lvs          10 of 10 items passed, 643 s
    PASS  drc          3 of 3 items passed, 1239 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rdt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    CHECK PASS audit
    CHECK PASS utilization: 47.9% at the start, 50.2% at the end
    CHECK PASS clocks
    CHECK PASS latency: 11 cycles in all 11 runs
    CHECK PASS xcheck
    CHECK PASS scan

Recorded figures (``runs/signoff.csv``): setup +0.959 ns, hold +0.045 ns,
172.9 mW, 428,366 um2 of cells, 3.49 m of wire; 30,467 cells by the size
check (30,477 in synthesis). The ir check gives 2.09% (37.6 mV) on VDD and
1.90% on VSS; the clocks check's sharp edges 128.7 ps at tt (at most 150).
``make clocks``: ``clk`` 3.296 / 2.728 ns (skew 0.568) at ss, 1.916 / 1.512
(0.404) at tt, 1.306 / 1.010 (0.296) at ff; ``hclk`` 2.559 / 2.051 (0.508)
at ss, 0.953 / 0.763 (0.190) at ff; worst tree slew 0.407 ns at ss. Scan:
eight chains (653, 654 x 6 and 424 flops), all three patterns pass.

``make tree-budget`` (sign-off's ss parasitics) puts the latest register in
the window's read word, behind a stand-in west of column 0: root 0.335 ns,
five top inverters 1.766, the stand-in 0.256, a bank driver 0.438, the leaf
and its wire 0.500.

``make handoff`` (exit 0): rdt.gds 100,431,360 bytes, rdt.lef 123,024,
rdt.v 5,695,910, rdt_func.sdc 90,491, rdt_shift.sdc 90,591, Liberty ss
509,852 / tt 572,674 / ff 588,316, SPEF ss 71,990,647 / tt 70,554,507 / ff
69,286,130, audit.txt 861. Checks: parasitics, abstract (207 reserved
tracks open, 0 obstructed, 2.10 million shapes covered, antenna areas equal
on 212 pins), SDC, the timing views at each corner and the audit pass.
``make notes RUN=R39`` wrote the integration notes' tables.

Release run, ``signoff run signoff/rdt.toml --release --out
build/signoff_release`` in the same clone, after ``make signoff``::

    PASS  antenna      1 of 1 items passed, 88 s
    PASS  electrical   19 of 19 items passed, 105 s
    PASS  lvs          10 of 10 items passed, 687 s
    PASS  drc          3 of 3 items passed, 1236 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdt: 30 passed; not applicable: frozen, rebuilt, levels, faults

with exit status 0.

.. figure:: r39_congestion_first.png
   :width: 600

   Overflow of R39's first global route per gcell (yellow 1 track, red 10
   or more) over the nine SRAMs, drawn by ``flow/congestion_map.py``.
