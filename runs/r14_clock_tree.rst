R14 to R21: the clock tree by design
====================================

Run R10 met every timing limit but the insertion delay of ``clk``: 4.725 ns
at ss against 3.5 ns, with 16 to 20 buffer levels and about 1,600 buffers
for 4,577 sinks from the tree builder. These runs replace the builder with
the flow's own tree script (``flow/clock_tree.tcl``, described in the
specification's "Clock tree" section) and then mend what each run showed.
Every figure comes from the route or antenna stage's corner sessions, which
time each corner on the same extraction as sign-off (run R12), unless a
sign-off run is named. Slacks are setup at ss and hold at ff, in ns.

Where R10's levels came from
----------------------------

Reading R10's tree from its database: the builder clustered leaves of about
60 um in the sparse central band, so each leaf drove three sinks on average;
it put balancing buffers behind each of the 107 clock gates; the repairs
after the tree added buffers on clock nets for slew; the far ports' clock
pins of both SRAM rows, at the north and south core edges, pulled their own
branches; and the trunk from the south pin to the central band ran through
buffers every 150 to 200 um. The script builds the tree from the sinks up
instead: leaves of up to 24 sinks, gates beside their banks, and a tree of
``clkinv_16`` above the gates split by medians.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - sources and change
     - clk insertion, ss
     - clk skew, ss
     - setup
     - hold
     - what it showed
   * - R10
     - builder's tree, RTL 4cd084c
     - 4.725
     - 0.425
     - +0.680
     - +0.072
     - 16 to 20 levels; 152 trunk faults in the audit
   * - R14
     - scripted tree, RTL 4cd084c
     - 3.748
     - 0.608
     - +0.790
     - +0.113
     - tt 2.114, ff 1.443; audit 710 trunk faults (48 off their layers, 661
       closer than 0.6 um); the first try stopped in corner timing because
       tree nets had their cells' names, fixed by a ``_net`` suffix
   * - R16
     - RTL a6af16d (fabric-reset fix), trunks routed first
     - 3.826
     - 0.797
     - +0.850
     - +0.030
     - routing the trunks first gave the same route as without; audit 1,363
       (58 off, 1,305 close, in 32 nets), mostly bank-driver nets through
       the opening between the delay buffer and coefficient column 0
   * - R17
     - R16 and a balance on the first extracted route
     - 3.843
     - 0.603
     - +0.409
     -
     - the delay cells set on estimates fall short once routed
   * - R18
     - compact banks driven by their gates, late banks hoisted two
       inverters within 0.40 ns of the latest, smaller leaves as the least
       trim
     - 3.413
     - 0.491
     - +0.273
     - +0.111
     - sign-off's electrical check failed: 13 pins over the 0.75 ns slew
       limit, worst an SRAM clock pin at 1.190 ns
   * - R19
     - leaves within one zone, smaller leaves only to 0.08 pF, the routed
       repair without its move of late nets to faster layers
     - 3.483
     - 0.554
     - +0.180
     - +0.052
     - tree slew 0.503 ns at worst; one signal pin at 1.39 ns on a detoured
       net; audit 1,252 trunk faults
   * - R20
     - R19 with the routed repair as before and a slew buffer in the
       antenna stage
     - 3.485
     - 0.556
     - +0.180
     - +0.052
     - the same route as R19; sign-off's electrical and slack checks pass;
       its clocks check fails on 11 register pins over 150 ps of slew at tt
   * - R21
     - smaller leaves only where they give sharp edges
     - 3.384
     - 0.538
     - +0.382
     - +0.115
     - sign-off's electrical, slack and clocks checks pass; 0 slew misses
       after the route; audit 915 trunk faults

R16 to R18: insertion delay
---------------------------

On R16's placement six trials were judged after the tree and, where they
looked worth it, after routing:

.. list-table::
   :header-rows: 1

   * - trial
     - insertion, ss
     - skew, ss
     - verdict
   * - inverters for the bank drivers as well
     - 5.149
     -
     - rejected: each inverter level needs its pair
   * - trunks first and without timing in the router
     - 3.793
     - 0.571
     - rejected: setup +0.254 and 1,343 um of trunk written as taper
   * - delay buffer raised by 138 um to widen the opening (RTL 4cd084c)
     - 3.802
     -
     - rejected: overflow 242 and 297 tracks, audit 1,633
   * - compact banks, hoisting in three rounds
     - 3.941
     - 0.412
     - rejected: hoisting again moves the latest bank behind others
   * - one round of hoisting, skew aim 0.40 ns at the tree, 0.10 ns routed
     - 3.617
     - 0.605
     - kept, skew just over the limit
   * - bank drivers split by zone
     - 4.904
     -
     - rejected: a driver per zone adds a level to every wide bank

The insertion delay is set by the far banks: the ingress logic at the west
edge and the frequency shifter at the east edge lie 2.7 mm of wire from the
south pin, and each stage costs 0.3 to 0.5 ns at ss. Skew was then set by
leaves early by less than the shortest delay cell (0.32 ns), which a smaller
leaf makes up. R18 widened the hoisting window from 0.25 to 0.40 ns, which
hung twelve banks of ``clk`` two inverters higher, and the insertion delay
fell below the limit for the first time (3.413 ns).

R18 to R20: slew
----------------

Sign-off on R18 (``--only electrical,slack``) failed::

    fail slew/func/ss_100C_1v60: 13 pins over; worst
      u_coef_store.coef_macro[1].u_macro.u_macro/clk0 1.19 ns (at most 0.75)

The leaf ``clk_L0_605``, a ``clkbuf_4``, drove that SRAM pin in the north
outer strip and a register in the central band, 955 um of wire apart. The
tree script split leaves by zone, but where every sink of a bank was alone
in its zone it joined them again so that the level would narrow; at level 0
that joined sinks across an SRAM. The balance had then made the leaf two
sizes smaller. The flow's clock check had passed R18, because it held the
tree to the Liberty default of 1.5 ns and missed the SDC's limit of 0.75 ns
on the whole design; it now reads that limit too, and on R18's layout it
fails::

    CHECK FAIL clocks: clock slew 1.190 ns at
      u_coef_store.coef_macro\[1\].u_macro.u_macro/clk0 (func, ss_100C_1v60),
      above the SDC limit 0.75 ns

R19 gives every sink alone in its zone a leaf of its own and makes a leaf
smaller only up to 0.08 pF; the worst tree slew fell to 0.503 ns at ss. One
signal pin stayed over its limit: ``load_slew17018/A`` at 1.39 ns, at the
end of a two-pin net that the router led round the crowded opening, 2,292
um of wire for 530 um between its pins. The antenna stage now puts a buffer
midway on such a net; in R20 it left 0 slew and 0 capacitance violations.
R19 also ran the routed repair without its first step, which moves late
long nets to faster layers; R20 ran it as before and came out identical, so
that change was dropped.

Sign-off on R20 (``--only electrical,slack,clocks``) passed electrical and
slack and failed the clocks check's sharp edges::

    fail slew/func/tt_025C_1v80: 220.73 ps (at most 150),
      u_interpolator.filter_valid$_DFF_PP0_/CLK; 11 of 5001 pins over

The leaves behind these pins were a ``clkbuf_4`` with 0.07 pF (221 ps) and
``clkbuf_8`` leaves with 0.08 pF of mostly wire (145 to 199 ps at the far
pins). A ``clkbuf_4`` with 0.045 pF gave 146 ps. R21 uses the smaller cells
only up to 0.055 pF (``clkbuf_8``) and 0.030 pF (``clkbuf_4``), both as the
small leaf of a bank and as a step of the balance.

Trunk faults
------------

The audit counts trunk shapes closer than 0.6 um to another net. In R18,
1,583 of the 1,640 such shapes, and in R19 1,061 of 1,121 counted by net,
lie in the nets whose rule the global router dropped (GRT-0273, "to reduce
congestion"). It drops the rule when an incremental route leaves overflow
and reroutes the nets round the crowded gcells (GRT-0752), which happens in
the opening between the delay buffer and coefficient column 0 and along
column 0's west side. The detailed router then routes those nets at plain
spacing. The global router drops the rule of 52 nets in R18 and of 343 in
R19 and R20 (283 of them clock nets, some more than once). Routing the
trunks first (R16), without timing (trial above), and skipping the repair's
layer moves (R19) did not change this, and raising the delay buffer (trial
above) made it worse.

In R21 the global router dropped the rule on 11 nets only, and the audit
still found 894 shapes closer than 0.6 um in 23 nets. Of the 771 fault
lines of the full listing, 401 are in nets that kept their rule, and two
thirds lie at 0.300 to 0.315 um from the other net, the plain spacing: the detailed router narrows a trunk to the default
rule where it runs short of room, and writes such wire as taper (DRT-9922,
1,253 um in R19). On R21's tree one more trial routed the trunks first and
without timing: 866 faults (21 off their layers, 845 close, in 22 nets),
setup +0.707, hold +0.065, and 18 slew misses after the route. That is no
cure, and the closing run keeps R21's flow.

A last trial, on the flow of the release commit 42c069d, went to the cause:
a soft placement blockage over the opening (x 468.6 to 553.5 um, y 603.2 to
799.1 um) kept logic and its pins out of it. A hard blockage stopped the
placement, because 188 taps lie under it (DPL-0033). With the soft one the
global router dropped no rule at all (0 GRT-0273 against 11), and the audit
fell to 206 faults (39 shapes off the layers in 23 nets, 167 closer than
0.6 um in 14 nets). But the tree's far branches then detour round the
opening: the clk insertion delay rose to 3.711 ns and the skew to 0.626 ns at
ss, both over their limits, and the global routes overflowed by 274 and 490
tracks. Setup was +0.612 and hold +0.114. The trial was not taken into the
release; it shows that the faults follow the crowding of the opening, and a
tree that is built round the blockage is the next step. The audit's row
stays open.
