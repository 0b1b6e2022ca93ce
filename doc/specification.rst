Punata-RDT specification
========================

The resampling delay tracker (``rdt``) takes one polarization of one dish,
real 8-bit samples at the dish's own rate, and produces complex 16-bit samples
at the array's common rate. A quadratic delay model says, for each output
instant, where in the input stream the instant lies. The integer part of that
position addresses a delay buffer, and the top nine fraction bits select one of
512 polyphase filter phases. Two filters of ``TAPS`` taps evaluate two output
instants in every cycle, and a numerically controlled oscillator (NCO) removes
the dish's offset frequency. The block is one hardened level on sky130hd, top
module ``rdt``.

This document is the specification. The port and register behaviour that a
testbench checks is in *Punata-RDT interface*, and the floorplan and supply
details that chip integration needs are in *Punata-RDT integration notes*.
Release 1.2 added a prefetch ring to the window so that a jump of the delay
model causes no stall, built as an ECO on release 1.1's layout (*ECO for
release 1.2*). Release 1.3 builds the same ring from the RTL, with its reads
decided one edge ahead (*Prefetch ring*). Where the releases differ, the text
says so.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - range
   * - ``TAPS``
     - 20
     - 12 to 20, even
   * - ``COEF_MACROS``
     - ceil(12 * TAPS / 32) = 8
     - 5 to 8

Throughput does not depend on ``TAPS``, which sets the size. The plan had 16
taps and seven SRAMs. Synthesis at the slow corner gave 27,995 cells at 16
taps and 30,427 at 20, so we chose 20 taps as nearest the planned 37,000
cells. The block then holds ``COEF_MACROS`` + 1 = 9 SRAMs.

The requirements' 37,000 cells is an estimate. With ``TAPS`` at the top of
its range the planned size is corrected to about 30,000 cells (30,160 at
the frozen RTL). The specification's size limit is a ceiling set at twice the
estimate (74,000 cells, synthesis at most 1.5 times that), because
synthesis settings alone move the count by half, and the design lies well
inside it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - uncertainty (hold, setup)
     - drives
   * - core
     - ``clk``
     - 11.764 ns (85 MHz), or 10.0 ns (100 MHz) in the faster grade
     - 0.05 ns, 0.35 ns
     - datapath, SRAMs, delay model
   * - fabric
     - ``hclk``
     - 20.0 ns (50 MHz)
     - 0.6 ns, 0.6 ns
     - AHB-Lite slave and host registers

The two clocks are asynchronous. Timing is met at ss, 1.60 V, 100 C with 5%
on-chip variation, and hold also at ff.

Speed grades
~~~~~~~~~~~~

One layout serves two grades, which differ only in the ``clk`` period: 85
MHz (``rdt``, 11.764 ns, 170 Msps) and 100 MHz (``rdt_100``, 10.0 ns, 200
Msps). The behaviour at the ``clk`` ports is the same cycle for cycle, with
a latency of 11 cycles, and so are the pins, the outline and the views'
names. The layout is built with the 100 MHz constraints.

* The constraints take two periods from the environment, which each
  sign-off configuration sets in both modes: ``CLK_PERIOD_NS``, the period
  of ``clk`` in ``func``, and ``FUNC_PERIOD_NS``, the bound of every
  crossing and reset input. Both are 11.764 ns in ``rdt`` and 10.0 ns in
  ``rdt_100``. The scan ports' budgets stay shares of each mode's own
  clock, and ``shift`` runs both clocks at 40 ns in either grade.
* The port budgets are the same in ns in both grades (ingress 4.7 ns,
  egress 5.9 ns, AHB-Lite 9.0 ns on ``hclk``), since they come from the
  neighbours' wires and clock-to-output.
* The 100 MHz grade's testbench runs use ``clk`` at 9.95 ns, within 1% of
  its period. At exactly 10.0 ns against the 20 ns ``hclk``, every reset
  release that the testbench may choose falls within 2 ns of an ``hclk``
  edge, so the reset runs never end, and every run would see one phase
  between the clocks. At 9.95 ns the phase walks 0.1 ns an ``hclk`` cycle.
  The power workload runs at 10.0 ns. The four-state reset check runs at 85
  MHz only, since it does not depend on the period.
* A coefficient access takes 10 ``hclk`` cycles at 85 MHz and 9 at 100 MHz
  (*Punata-RDT interface*). The arguments that rest on the ratio of the two
  clocks hold at both periods (*Coefficient access* and *Crossings*).

Synthesis keeps the kit's full-adder cells out of the netlist. Their sum
output takes 1.0 to 1.2 ns at ss, and each filter lane's carry-save tree
has eight levels of 3:2 compressors, which left 0.31 ns of slack at
placement against 0.75 ns with XOR and majority gates (runs R53 and R54).

Resets
~~~~~~

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low, asserted asynchronously, and released through a two-stage
synchronizer (``rdt_reset_sync``) in their own domain. Each reset must be held
low for at least 80 ns (four ``hclk`` cycles, nearly seven ``clk`` cycles),
which lets every synchronizer below see it and clear what it must clear.

Each domain sees the other domain's reset through a two-stage synchronizer of
its own clock, as a synchronous clear. That clear resets only the local end of
every crossing. Flops that feed running logic are never cleared asynchronously
by the other domain's reset, because that logic may be sampling them. Toggle
inputs of the handshakes pass three stages, one more than the reset, so that a
toggle cleared by the other reset is never taken for a request or an
acknowledge.

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - fabric domain
   * - ``rst_n`` alone
     - every control, valid and state register is reset; the delay model is
       invalid, the core enable is 0, no pending load; ingress beats are
       dropped and ``out_valid`` is 0 while the reset lasts
     - the fabric ends of the crossings are cleared; the host enable bit
       (``CONTROL.enable``) is cleared; a load in transfer is lost; a
       coefficient access waiting for the core ends with ERROR; sticky
       ``STATUS.core_reset`` is set; while the core is seen in reset, every
       write that would cross into the core gets ERROR
   * - ``hresetn`` alone
     - the core ends of the crossings are cleared, so the core enable falls
       and the delay model becomes invalid; the write count and the buffer
       keep running
     - every register of the fabric domain is reset; ``ahb_hreadyout`` is 1
       and no transfer is accepted while the reset lasts

A fabric reset alone leaves the core's clamp and overrun counts as they are,
and the fabric's synchronizer of the counts is not reset. The fabric side
takes the counts as its reference at the first ``hclk`` edge after its reset,
without flagging a change, so ``OVERRUN_COUNT`` reads the core's count in the
first transfer taken, and ``STATUS.clamp`` and ``STATUS.overrun`` stay 0
after the reset until the core counts a new event.

Datapath registers have no reset. Only control, valid and state registers
are reset.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - resets
   * - ``func``
     - 0
     - 0
     - as above
     - free
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)
     - held inactive

``test_mode`` at 1 has two effects, whatever ``scan_en`` is:

* Each ``rdt_reset_sync`` passes its port reset straight through, so that
  data shifted into its own flops never resets a domain. A domain then leaves
  reset as soon as its port reset rises.
* Every clock gate is open (see *Clock gating*), so every gated bank loads at
  every rising edge of its clock, whether its load enable is asserted or not.

With ``test_mode`` at 1 and ``scan_en`` at 0, as in a scan capture cycle, the
block is therefore not functional. At the ports this shows as follows.

.. list-table::
   :header-rows: 1

   * - port or register
     - with ``test_mode`` at 1
   * - staging words (``X_LO`` to ``NCO_PHASE``)
     - each takes ``ahb_hwdata`` at every ``hclk`` edge outside the fabric
       reset, whichever transfer is on the bus. A read returns the write data
       present at the edge that ended its address phase, cut to the width of
       the word.
   * - ``CONTROL``, ``STATUS``, ``OVERRUN_COUNT``, ``CONFIG``
     - read and written as in functional mode, since their registers are not
       gated
   * - coefficient accesses, ``ARM``
     - not defined, because the held address, data and responses of the
       crossings load at every edge. The host must not issue them.
   * - ``out_valid``
     - not defined
   * - ``out_data``
     - loads at every ``clk`` edge, does not hold while ``out_valid`` is 0,
       and carries no defined value

The delay model's banks are gated too, so ``out_valid`` is not defined in
this state, and only the register accesses keep their functional responses.
To return to functional mode,
``test_mode`` falls and both resets are applied. The coefficient SRAMs keep
their contents through a capture cycle, since only a host access writes
them. In shift, however, the SRAM selects and write enables are scan flops,
so a shift can write any SRAM word, and the coefficients must be loaded again
after a scan test. Neither SDC times the capture state.

There are eight scan chains. Chains 0 to 6 hold the ``clk`` flops and
chain 7 the ``hclk`` flops, so no chain crosses a domain and no lockup latch
is needed. The chains are stitched by location after the first global
placement. Until then ``scan_out`` is tied low.

Clock gating
~~~~~~~~~~~~

Every register bank with a load enable is clocked through ``rdt_clock_gate``,
a wrapper of ``sky130_fd_sc_hd__sdlclkp`` whose test enable is
``scan_en | test_mode``. With the test enable at 1 the gate passes every
clock edge. This covers the host staging registers, the core's
pending copy of the delay model, the delay model's position, difference and
load banks, the coefficient capture and distribution registers, and the
datapath stage banks, which load only with a valid pair.

Data flow
---------

Ingress and sample count
~~~~~~~~~~~~~~~~~~~~~~~~

A beat on ``in_data`` carries four 8-bit two's-complement samples, sample 0 in
bits 7:0 and the oldest first. The write count ``W`` is a 16-bit count of the
samples received since the core reset. The beat sampled with ``in_valid`` at
an edge holds samples ``W`` to ``W + 3`` and is written to the delay buffer at
the next edge, at word address ``W[10:2]``, after which ``W`` rises by 4.
The buffer holds 2,048 samples (12 us at 170 Msps). Beats arrive at most every
other cycle. Beats in consecutive cycles are written correctly, but the
latency is then no longer constant.

Samples 0 and 1 of a beat count as arriving at the edge that samples the beat
at the port, samples 2 and 3 one edge later. The available count ``A``
follows the same rule one edge behind, after the buffer write: it rises by 2
one edge after the beat and by 2 again one edge later. The buffer is never
read at the word that is written at the same edge.

Delay model
~~~~~~~~~~~

Positions are in input samples. The host loads four 48-bit values and two
32-bit NCO values:

.. list-table::
   :header-rows: 1

   * - value
     - format
     - meaning
   * - ``x``
     - unsigned, 16 integer and 32 fraction bits
     - position of the first output instant, modulo 2\ :sup:`16` samples
   * - ``d1``
     - unsigned, 16 integer and 32 fraction bits
     - first difference, samples per output instant; must lie in [1.0, 1.5)
   * - ``d2``
     - two's complement, in units of 2\ :sup:`-56` sample
     - second difference per output instant
   * - ``K``
     - unsigned 48-bit output count, even
     - the output instant at which the load takes effect
   * - ``nco_freq``
     - unsigned 32-bit, cycles of 2\ :sup:`-32` turn per instant
     - NCO step per output instant
   * - ``nco_phase``
     - unsigned 32-bit, 2\ :sup:`-32` turn
     - NCO phase of instant ``K``

Internally ``x`` and ``d1`` carry 24 more fraction bits (56 in all), loaded as
zero, and ``d2`` is sign-extended to the same scale. The arithmetic is then
exact. Only the host's rounding of ``d1`` to 2\ :sup:`-32` remains, and over
one 10 ms interval (1.7 million instants) it moves the position by at most
1.7e6 x 2\ :sup:`-33` = 2.0e-4 samples, a tenth of a phase step
(2\ :sup:`-9` = 1.95e-3). With ``d2`` at 2\ :sup:`-32`, as a plain 48-bit
number with 32 fraction bits would have it, the same interval would
accumulate up to 168 samples of error, so the finer scale is required.

Output instants come in pairs. Each issued pair takes instants ``N`` and
``N + 1``, where ``N`` is the 48-bit output count, and then ``N`` rises by 2.
From registered state only:

* ``xa = x`` and ``xb = x + d1``
* ``d1n = d1 + 2 d2``
* if ``d1n`` lies in [1.0, 1.5): next ``x = x + 2 d1 + d2``, next ``d1 = d1n``
* otherwise the step is held: next ``x = x + 2 d1``, next ``d1 = d1``, and a
  clamp event is counted (``STATUS.clamp``)

A clamp is counted for every issued pair whose ``d1n`` lies outside the
range, also where a load replaces the held step.

Because ``d1`` and ``d1 + d2`` then both lie in [1.0, 1.5), the pair step lies
in [2, 3) and the window advances by 2 or 3 samples for every pair. Integer
parts wrap modulo 2\ :sup:`16`.

For each instant of a pair, with ``p`` its position:

* integer position ``i = floor(p)`` (bits 71:56 of the internal value);
* phase ``ph = bits 55:47``, the top nine fraction bits;
* first sample ``i - TAPS/2 + 1``, last sample ``i + TAPS/2``.

Pair issue
~~~~~~~~~~

The datapath is data driven. A pair issues at the first edge at which all of
these hold:

* the core enable is 1 and the delay model is valid;
* the last sample of instant b, ``floor(xb) + TAPS/2``, is below ``A``, the
  difference taken as a signed 16-bit number;
* its window is held in the window register or is being read into it at this
  edge (see *Window*). Since release 1.2 that is the ring that the
  read-side select names (*Prefetch ring*).

At most one pair issues in each cycle, and nothing after the issue stalls.

If the first sample of instant a lies more than 2,040 samples (2,048 less 8)
behind ``W`` when the pair issues, the pair is issued anyway with whatever
the buffer holds, and an overrun is counted (``STATUS.overrun`` and
``OVERRUN_COUNT``). Its output is not defined. During an overrun the window
skips a word that is being written at the same edge rather than wait for it,
because waiting would lock the reads to the write rate and keep the model in
overrun.

A pair whose window reaches before the first sample taken since the core
reset reads words not written since then, and its output is not defined.

Loads
~~~~~

The host writes the six values into staging registers and then arms the load
(register ``ARM``). The load crosses to the core as held data with a toggle
handshake. The core holds one pending load. A load that reaches the core is
checked once, in this order:

#. core enable 0: refused, ``STATUS.invalid``;
#. ``d1`` outside [1.0, 1.5), or ``K`` odd: refused, ``STATUS.invalid``;
#. no valid model: it takes effect at once, at the next pair to issue, and
   ``N`` is set to ``K``;
#. ``K`` below ``N`` (``K - N`` negative as a signed 48-bit number): refused
   as late, ``STATUS.late``; the running model continues;
#. otherwise it becomes the pending load.

While a pending load waits, a second load stays in the handshake and is
checked only once the first has been applied, so the host can arm the next
interval's model early. The host sees ``STATUS.load_busy`` until the core has
accepted or refused its load, and staging writes and ``ARM`` get ERROR in that
time.

A load is decided two edges after it reaches the core. If ``K`` is then the
next pair's first instant, or the one after, issue stops for one or two
cycles while the load is applied, so those pairs leave later than the
steady-state latency. A load armed ahead of time causes no stall.

A pending load takes effect at the pair whose first instant is ``K``: that
pair is evaluated with ``x``, ``d1`` and ``d2`` of the load, and its NCO phase
is ``nco_phase``. The NCO step becomes ``nco_freq`` at the same pair. A load
that takes effect at once does the same at the first pair that issues after
it. Since
``N`` only rises in steps of 2 and ``K`` is even, a pending load can never be
passed. A pending load is applied at the issue edge of pair ``K - 2`` (at
the edge after its decision if pair ``K`` is the next to issue), and pair
``K`` is evaluated with it. From then on it is no longer pending, and a load
waiting behind it is decided at the third ``clk`` edge after it.

The delay model becomes invalid on a core reset and whenever the core enable
is 0, and a pending load is then dropped. A fabric reset clears the enable,
so it invalidates the model too. Output therefore restarts only from a new
load, which sets ``N``. This prevents a restart from a stale position after
the datapath was stopped for coefficient writes, because ``W`` runs on while
``x`` stands still and the 16-bit positions alias after 65,536 samples.

Since release 1.2 a pending load's first window is prefetched into the
second ring of the window (*Prefetch ring*), so that the load takes effect with no
stall, jump or not. This needs the least lead of *Prefetch ring*, counted
as ``K - N`` at the edge at which the load is decided. A load decided with a
smaller lead, and a first load on an invalid model, are applied as in
release 1.1, and a load that moves the position then refills the window and
stalls the issue (*Window*). A load whose ``K`` has passed is still refused
as late. A load that waits behind a pending one is decided only once that
load has been applied, as above, with its lead counted at its own decision,
and its prefetch cannot start before the first pair of that load has
issued.

Window
~~~~~~

``rdt_window`` reads the delay buffer through port 1, one 32-bit word a cycle,
ahead of need, into a window register of at least ``TAPS + 8`` samples, and
selects the two ``TAPS``-sample windows of each pair. A pair's two windows
span at most ``TAPS + 2`` samples. The window is held when every word from
the one holding the pair's first sample is in the window register, and the
word holding its last sample is held or is read at the issue edge.

When a pair's first word is no longer held, or lies beyond the next word to
be read, the window is refilled from that word before the pair issues, and
the pair leaves up to seven cycles after its steady slot (run R79: six or
seven cycles in 384 refills at both periods, seven only with ``d1`` of 1.25
or more). In release 1.1 this happens after every
load that moves the position (a jump), and after the first load on an
invalid model. A load that continues the running curve, as the 10 ms updates
do, finds its window held and causes no stall. After a jump the evaluator
catches up at one pair a cycle. A backward jump at the full input rate
leaves a backlog that release 1.1 cannot recover, because at ``d1`` of 1.0
the pairs consume exactly what arrives. Release 1.1 therefore keeps design
review finding S1 with a rule for the host, which must not jump while the
input runs at full rate. Releases 1.2 and 1.3 remove the finding and the
rule. They refill only for a load decided with less than the least lead and
for the first load on an invalid model (*Loads*).

Prefetch ring
~~~~~~~~~~~~~

``rdt_window`` holds a second ring of eight 32-bit words, each word loaded
through its own clock gate as in the first ring, and a second read pointer
with its own count of words taken. One ring runs and serves the pairs of the
running model. The other is free, and takes the first window of the pending
load ahead of ``K``. In either ring a word goes to the slot given by its
address modulo 8. The rings swap roles at each hand-over, so no word is ever
copied from one to the other.

Release 1.2 added this ring as an ECO on release 1.1's routed database.
Release 1.3 builds it from the RTL, and so changes release 1.1's frozen
window unit and delay model. The change has three reasons:

* design review finding S1, which release 1.1 closes only with a rule for
  the host;
* run R41, in which the full-rate jump run (``test=jump_full``) fails on
  release 1.1's RTL with every pair after the first jump off the steady
  schedule;
* run R44, whose slack report gives -3.124 ns at ss on the path from the
  write count through the prefetch's compare into the read address and the
  running read pointer, a path that release 1.2's patch added.

Release 1.3 therefore decides each prefetch read one edge ahead, from
registers. The rest of the function is release 1.2's.

Start
^^^^^

A load is prefetched when it is decided with ``K - N`` of at least 2P
instants. Its prefetch starts once ``K - N`` is at most 2P + 2 instants and
the head pair is not the first pair of a load, and never when the load is
accepted. A load is armed milliseconds ahead, but at the full input rate its
first window is written only about 1,020 cycles before ``K``. The window's
compares take 14-bit word distances on the 16-bit sample count, which cannot
tell a word from the same word of an earlier 65,536-sample lap. A prefetch
started at acceptance would therefore find its first word "written" and read
one of an earlier lap, and the pairs after the hand-over would use stale
samples with no overrun counted (design review, E1).

The compare of ``K - N`` is registered (``prefetch_near``), so it sees ``N``
one edge late. Against 2P + 2 it starts the prefetch no later than a compare
of the present ``N`` against 2P would, since at most one pair issues in that
edge, and at most one pair earlier. Two instants more of lead are of no
account for the aliasing above.

Reads
^^^^^

The prefetch reads the load's first window from the word that holds sample
``floor(x_K) - TAPS/2 + 1`` on, eight words at most. Port 1's address is a
two-way select on a register (``prefetch_owns``) between the running
pointer and a register that holds the prefetch's word, and its enable is the
running ring's read or that register. No compare of the prefetch reaches the
port or the running pointer in the cycle that it is made.

The read at edge ``t`` is decided at edge ``t - 1``, from the registers
before that edge and the beat in the ingress register. The prefetch takes
edge ``t`` for its next word when:

* the word is written by edge ``t - 1``;
* port 0 cannot write the word at edge ``t``;
* the running ring will not read at edge ``t``, or can give it up.

The running ring will not read at ``t`` when its next word is not written by
then, which the same counts give exactly, or when its eight slots hold the
head pair's window and the words after it. It can give the edge up when the
head pair at ``t`` has at least seven words held ahead of its first word.
Only that count is not known exactly at ``t - 1``, because the pair issued
at ``t - 1`` can step the first word, and the decision takes that step as
one word, its largest. A pair's window spans at most seven words, so the
read that the running ring gives up is never the head pair's last word, and
at ``t + 1`` it holds at least six and reads again. A yielded edge therefore
never delays a pair. The prefetch checker that ``make bench`` binds asserts
the seven words at every edge that the running ring gives up, and fails
when the rule is loosened to five.

A word that the running ring reads at an edge and the prefetch needs next
is captured into both rings, by one data bus and two slot enables, and the
prefetch takes no other read at the next edge. The newest word at the full
rate, which the running ring reads as it arrives, is never read twice in
this way (design review, E2). A forward jump can need words beyond the
write count, and those are taken as they arrive, since pair ``K`` waits for
its last sample in any case.

A word that port 0 may write at the read edge lies a multiple of 512 words
behind ``W``, so every pair that uses it is issued in overrun (*Pair
issue*). The prefetch passes over it without a read, as the running ring
passes over the word being written. The bench does not reach this case,
which needs the window exactly 512 words behind at a decision, and whose
pairs are overruns with data that no check compares.

Hand-over
^^^^^^^^^

The prefetch ring takes over at the edge that applies the load, the issue
edge of pair ``K - 2``. The running pointer and its count then load the
prefetch pointer and its count, which are registers. A prefetch read decided
at that edge is dropped, and the new running ring reads on from the pointer
at the next edge. A word read for both rings at the hand-over edge is read
once more by the new running ring. The read-side select (``running_ring``),
a register of its own, changes at the same edge. Each capture carries the
ring and slot of its read, so a word read for the old ring at that edge
still lands in the old ring. The one-cycle loop of the delay model gains
only the ring select, through the pointer's load at the hand-over, and the
running ring's read ahead gains only the registered ``prefetch_owns``.

Each pair carries a ring bit, taken from the read-side select at its issue,
through the issue and select copies, and its snapshot reads the ring that
the bit names. Pairs of both windows are in flight at once. At the full
input rate three pairs lie between issue and snapshot, so one select
switched at the issue of ``K`` would give pair ``K - 2`` the new ring, and
one switched at the snapshot of ``K`` would send the captures of the next
words into the old ring (design review, E3). Neither bit is cleared by the
enable or the load logic while a pair is in flight.

Least lead
^^^^^^^^^^

The least lead follows from the prefetch's worst share of port 1. While a
pair issues in every cycle, the running ring takes ``d1/2`` words a cycle,
since a pair advances ``2 d1`` samples and a word holds four. A pair a cycle
is the steady state at the full input rate with ``d1`` of 1.0, and the rate
at which the evaluator catches up after a jump at any input rate. With
``d1`` up to 1.5 the prefetch can therefore get as little as a quarter of
the reads, four cycles a word.

The worst case is a load queued behind a jump that refills, decided while
the jump's first pair waits for its refill, so at exactly the least lead, with
``d1`` near 1.5 and a first window of seven words (design review, T1).

* Pair ``K``'s window spans at most TAPS + 2 = 22 samples, so at most seven
  words. The prefetch must take six of them before the hand-over, because
  the seventh is read at ``K``'s issue edge by the new running ring.
* After a refill the running ring can lie three words below its room and
  takes every read for up to about 12 cycles before it settles at 0.75
  words a cycle. Six words at a quarter of the reads then need
  12 + 4 x 6 = 36 cycles of reads.
* The prefetch starts at the edge after the jump's first pair issues (edge
  ``f``), when ``N`` is ``K - 2P + 2``. The pairs up to ``K - 2`` issue at
  most one an edge, so the hand-over is no earlier than ``f + P - 1``. The
  start takes edge ``f + 1`` and the first decision ``f + 2``, so the first
  read is at ``f + 3``, one edge later than in release 1.2, and the prefetch
  has P - 3 edges.
* No edge is lost to a claim of the running ring that cannot be known
  ahead. Its read at ``t`` is known at ``t - 1`` but for the head pair's
  step, which the rule of giving up the edge covers. A refill, which reloads
  the running pointer, never meets a prefetch, because the prefetch starts
  only after the first pair of the load before has issued and the ring
  refills only for a first pair. The only other loss is the pass-over of a
  word that port 0 is writing, in overrun. A shared read costs at most the
  decision at its own edge, and gives the prefetch that word for nothing.
* With the start registered against 2P, a start limited by ``N`` would come
  one edge later, and a pair issues in that edge. The compare against
  2P + 2 removes that loss. The decision one edge ahead is the only edge
  that release 1.3 adds.

We keep ``P`` = 40 pairs, so the prefetch has 37 edges for 36 cycles of
reads, and the least lead stays 2P = 80 instants of ``K - N`` at the edge at
which the load is decided. In the bench's worst case (``test=jump_catchup``)
the running ring takes the first seven edges after the start, and the
prefetch holds the six words eleven edges before the hand-over. Without the
edges given up at seven words and a read, pair ``K`` of that case leaves two
cycles late, so the rule is needed. Since
``K - N`` is even, ``test=jump_short`` decides its jump at 78 instants, the
nearest lead below, and at 80.

Cost
^^^^

The ring adds 256 flops behind eight clock gates. The prefetch pointer, its
count, its word for port 1, the port's owner, the capture flags and slot,
the read-side select and the ring bits in the issue and select copies add
37 flops in the window, and the start adds two in the delay model, 295 in
all. Synthesis at ``TAPS`` = 20 gives 31,070 cells, against 31,074 for
release 1.2's patched RTL (run R42) and 30,477 for release 1.1.

One prefetch at a time
^^^^^^^^^^^^^^^^^^^^^^

Only one prefetch runs at a time, since there is one free ring. A load that
waits behind a pending one starts its prefetch no earlier than the issue of
the first pair of the load before it, which after a forward jump past the
write count can be some hundreds of cycles after that load was applied
(design review, E4). Because the rings swap at the apply edge, the old ring
is free two edges later, so this wait costs nothing in lead. A queued load
is decided zero to two pairs after the load before it is applied, so hosts
that queue loads keep their ``K`` at least 84 instants apart to be sure of
the prefetch.

The prefetch ring holds words only for a pending load, and is emptied at
the edge at which the pending load is dropped: a core reset, and the core
enable at 0, which a fabric reset and the host's stop for a coefficient
access both cause. A refused load never becomes pending and starts no
prefetch. Pairs already issued keep their ring bits and leave with their own
samples, the first pair of the load included.

A prefetched word can be overwritten before ``K``, when the new window lies
more than 2,040 samples behind ``W`` by then. Pair ``K`` is then issued in
overrun under the rule of *Pair issue*, and no other rule is added.

Interpolator
~~~~~~~~~~~~

Phase ``ph`` selects a word of 12 x ``TAPS`` bits from the coefficient store.
Tap ``t`` is bits ``12t + 11`` to ``12t``, a 12-bit two's-complement value
``c[t]``. For an instant with first sample index ``b``:

.. math::

   S = \sum_{t=0}^{TAPS-1} c[t] \cdot s[b + t]

``S`` is exact (24 bits at 20 taps). The filter output is
``f = sat16((S + 8) >> 4)``, with an arithmetic shift and saturation to
[-32768, 32767]. A filter of unit DC gain has taps that add up to 2,048, so a
full-scale sample gives about half of the 16-bit range.

For each issued pair, port 0 of every coefficient macro reads phase A and
port 1 reads phase B (see *SRAM ports*). Macro ``m`` holds bits ``32m + 31``
to ``32m`` of the word. A tap can straddle two macros, and unused top bits of
the last macro are ignored.

NCO and mix
~~~~~~~~~~~

The NCO keeps a 32-bit phase ``P`` and step ``F``. For each issued pair,
instant a has phase ``P`` and instant b ``P + F``, and then ``P`` rises by
``2F`` (modulo 2\ :sup:`32`). It advances only with issued pairs, so idle
cycles leave no residual tone.

The top 12 bits of a phase, ``n``, address a quarter-wave table of 1,024
entries of 16 bits held in logic:

.. math::

   T[i] = \mathrm{round}(32767 \sin(2 \pi (i + 0.5) / 4096)), \quad i = 0 \ldots 1023

With ``q = n[11:10]`` and ``i = n[9:0]``, ``sin(n)`` is ``T[i]``,
``T[1023 - i]``, ``-T[i]`` and ``-T[1023 - i]`` for ``q`` = 0 to 3, and
``cos(n) = sin(n + 1024)``. The half-entry offset makes the mirror an
inversion of ``i`` and keeps zero out of the table. Four lookups are made in
every cycle. Truncating the phase to 12 bits puts spurs near -72 dBc.

The mix removes the offset frequency, ``y = f e^{-j theta}``:

* ``I = (f cos + 2^14) >> 15``
* ``Q = (-f sin + 2^14) >> 15``

Because the table's peak is 32,767, both results lie in [-32767, 32767] and
need no saturation.

Egress
~~~~~~

Each issued pair leaves as one 64-bit beat, ``out_data = {Q1, I1, Q0, I0}``
with instant 0 (instant a) the earlier, and ``out_valid`` high for one cycle.
``out_data`` holds its last value while ``out_valid`` is 0.

SRAM ports
~~~~~~~~~~

Each SRAM has a read-write port 0 and a read-only port 1, and samples its
select, write enable and address at the rising edge of ``clk``. A port is
selected only at the edges in the table below. At every other edge it is
deselected, and its read data are not defined. Edges are numbered as in
*Pipeline and latency*.

.. list-table::
   :header-rows: 1

   * - SRAM
     - port 0
     - port 1
   * - delay buffer
     - writes at edge 1 of every beat that the core takes, at word
       ``W[10:2]``, and never reads
     - reads one word of the window at an edge at which the window reads
       ahead (see *Window*), never the word that port 0 writes at that edge.
       Since release 1.2 the word is the running ring's or the prefetch's,
       as a register chosen at the edge before (*Prefetch ring*)
   * - coefficient macro ``m``
     - reads phase A at edge 3 of every pair, or serves a host access to
       macro ``m`` at the edge after the core takes it, writing only for a
       host write
     - reads phase B at edge 3 of every pair, and at no other edge

The macro gives no defined port-1 data for a word that port 0 writes at the
same edge, and these rules exclude that case. In the delay buffer the window
skips the word being written. In a coefficient macro port 0 writes only for a
host access, which the core takes only with its enable at 0 and no pair
between issue and coefficient read, so port 1 is then deselected.

Pipeline and latency
--------------------

Latency is counted from the arrival of a pair's last sample, by the rule
under *Ingress and sample count*, to the edge that launches its egress beat.
It is 11 cycles. A pair that ends in sample 2 or 3 of a beat runs one edge
later throughout. With ``d1`` of 1.0 or more each half-beat completes at most
one pair, so every pair sees the same latency unless the evaluator is
catching up after a jump. The requirement is a constant latency of at most
13 cycles, so two stages are held in reserve for timing.

Since release 1.2 the latency stays constant through every load decided with
at least the least lead (*Loads*), jumps included, at any input rate. Every
pair leaves at the latency above, or one cycle after the pair before it
where that is later, and the first pair of a jump is no exception. A load
decided with less than the least lead, and a first load on an invalid model,
still refill the window and stall the issue as in release 1.1, so the first
pair of such a jump can leave later, and at the full input rate the stall
stays in the latency of every later pair. A load whose ``K`` has passed is
refused as late, and the running model goes on. In release 1.1 every jump
stalls in this way (design review, S1).

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - ingress register
   * - 1
     - buffer write; ``W`` and ``A`` update
   * - 2
     - pair issued; phase copies, buffer read address and NCO phases registered
   * - 3
     - read data into the window; the coefficient SRAMs sample the phases
   * - 4
     - coefficient capture beside the data pins; window snapshot for the pair
   * - 5
     - distribution to the multipliers; Booth partial products compressed
   * - 6, 7
     - adder trees, final add
   * - 8
     - rounding and saturation; NCO table lookups
   * - 9, 10
     - mix products, rounding
   * - 11
     - egress register

The one-cycle loop of the delay model holds only the adds above, the compare
with ``A`` and the advance select. Phases, buffer addresses and the window
advance are registered copies taken from it. The SRAMs give their read data
only after the falling edge, so the capture registers sit beside the data
pins and the coefficient words cross the block in the following cycle.

At 100 MHz every stage keeps the budget that the same RTL has at 85 MHz.
The table gives the worst setup slack at ss of each stage's ends on the
routed layout at 10.0 ns, with the share that clock skew costs, from the
route stage of release 1.5's release run R71 (``make timing-read`` sorts
them the same way). Release 1.4's worst end, the core reset's release into
the registers farthest from its synchronizer (+0.229 ns in R57), now comes
through a held tree at +5.055 ns (*Reset distribution*) and has no end
among the 200 worst.

.. list-table::
   :header-rows: 1

   * - edge
     - stage (unit)
     - worst slack
     - skew share
   * - 1, 2
     - delay model loop and pair issue
     - +0.955 ns
     - 0.251 ns
   * - 1
     - prefetch ring's write port (window)
     - +1.306 ns
     - 0.156 ns
   * - 2
     - NCO phases
     - +1.066 ns
     - 0.333 ns
   * - 3, 4
     - coefficient capture
     - +0.961 ns
     - 0.633 ns
   * - 3, 4
     - window read data and snapshot
     - +1.443 ns
     - 0.336 ns
   * - 5
     - Booth products (interpolator)
     - +0.767 ns
     - 0.066 ns
   * - 6
     - carry-save tree (interpolator)
     - +1.032 ns
     - 0.258 ns
   * - 8
     - NCO table lookups
     - +0.961 ns
     - 0.278 ns
   * - 10
     - mix rounding
     - +1.288 ns
     - 0.337 ns

Edges 0, 7, 9 and 11 have no end among the 200 worst, so each keeps more
than 1.5 ns.

Host interface
--------------

An AHB-Lite slave on ``hclk`` with word accesses only. Registers sit at
0x0000 to 0x00FF and answer with no wait state. The coefficient memory is a
window at 0x4000, 32 bytes a phase and 4 bytes a macro. Accesses there wait
for a handshake to the core and get ERROR while ``CONTROL.enable`` is 1 or
the core is in reset, so the bus never waits on a domain that cannot answer.
The register map and every response are in *Punata-RDT interface*.

Coefficient access
~~~~~~~~~~~~~~~~~~

A coefficient access goes to port 0 of its macro. The fabric side answers
ERROR at once, with no handshake, while ``CONTROL.enable`` is 1 (or is
written to 1 in the data phase of the same cycle), while the core is seen in
reset, and for a macro beyond the last. Any other access crosses to the core
with the toggle handshake, and the bus waits for its answer.

The core takes an access only when its own copy of the enable is 0 and no
pair lies between issue and coefficient read, which is the two edges after
an issue. It refuses any other access, and one to a macro beyond the last,
with ERROR. With the specified clocks no sequence at the ports reaches this
refusal, for these reasons.

* No transfer is taken while an access waits, so ``CONTROL`` cannot change
  during it. The enable last changes at the latest at the ``hclk`` edge that
  ends the access's address phase (H0), and the request toggle changes one
  ``hclk`` cycle later (H1).
* The enable reaches the core through two ``clk`` stages. With c1 the first
  ``clk`` edge after H0, the core's enable is 0 from c2, the last pair can
  issue at c2, and its coefficient read ends at c4.
* The request passes three ``clk`` stages from H1, and the core decides at
  the edge after that, the fourth ``clk`` edge after H1. Since the ``hclk``
  period (20 ns) is longer than the ``clk`` period (11.764 ns, or 10.0 ns in
  the faster grade), the first ``clk`` edge after H1 is c2 or later, so the
  decision comes at c5 or later, after the last pair's read.
* A first enable stage that resolves late needs c1 within its setup window
  of H0. The first ``clk`` edge after H1 is then c3 or later, so the request
  is one cycle later as well.
* With 20 taps all eight macro codes exist, and with fewer macros the fabric
  side refuses the missing codes first.

The margin is the difference of the two periods (8.2 ns at 85 MHz, 10.0 ns
at 100 MHz). A fabric clock as
fast as the core clock or faster removes it, and in run R11 a simulation with
``hclk`` at 8 ns reached the refusal in 31 of 32 phases of the stop and write
sequence, against none of 80 phases at 20 ns. We keep the refusal because the
ordering rests on that clock ratio and on the depths of the synchronizers,
which the core cannot see. A refused access ends with ERROR, where it would
otherwise meet a pair's coefficient read at port 0.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - host enable
     - fabric to core
     - two-stage synchronizer, cleared by the fabric reset
   * - load (256 bits of held data)
     - fabric to core
     - toggle request through three stages, held data, toggle acknowledge with
       a 2-bit result through three stages
   * - coefficient access (held address and data)
     - fabric to core
     - toggle request and acknowledge as above, 32-bit read data and an error
       bit held on return
   * - model valid, load pending, core enable
     - core to fabric
     - two-stage synchronizers (status levels)
   * - overrun count (16 bits), clamp count (2 bits)
     - core to fabric
     - Gray-coded counts, two-stage synchronizers not reset by the fabric
       reset
   * - each reset
     - into the other domain
     - two-stage synchronizer, used as a synchronous clear

The counts rise by at most one a ``clk`` cycle. One ``hclk`` cycle holds at
most two ``clk`` edges at 85 MHz, and two or three at 100 MHz (three only
where ``clk`` runs a little fast of 10.0 ns, as in the grade's testbench runs
at 9.95 ns), so a 2-bit Gray count moves by fewer than its four codes
between two samples and never wraps unseen. The
fabric side turns a change of a count into a sticky status bit.

Floorplan
---------

The die is a 3:2 rectangle sized at 48% utilization, counted as standard-cell
plus macro area over core area from the first synthesized netlist. Nine
macros take 9 x 683.1 x 416.54 um = 2.56 mm\ :sup:`2`. With the
0.29 mm\ :sup:`2` of cells of the first synthesis at 20 taps, the core is
about 5.95 mm\ :sup:`2`, about 2,990 x 1,990 um. The die width
is a multiple of 4.6 um, so that the reserved met4 pattern lines up with the
chip's grid.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The frozen RTL (commit 4cd084c) synthesizes at the slow corner to 30,160
cells of 291,628 um\ :sup:`2`. With the nine SRAMs (2,560,846 um\ :sup:`2`)
the placed area is 2,852,474 um\ :sup:`2`, so 48% utilization asks for a core
of 5,942,655 um\ :sup:`2`, which as a 3:2 rectangle is 2,985.6 x 1,990.4 um.
The die adds a margin of 12.42 um in x and 13.60 um in y on each side, and
its width is rounded up to a multiple of 4.6 um:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3,022.20 x 2,014.80 um (657 x 4.6 um wide, 3:2)
   * - die area
     - 6,089,129 um\ :sup:`2`
   * - core
     - 2,997.36 x 1,988.32 um, 5,959,711 um\ :sup:`2`
   * - utilization at the floorplan
     - 47.9%

This outline joins the specification's limits. It is frozen with the RTL.

Every SRAM is turned by 90 or 270 degrees, because in R0 some of the 107 met4
data, mask and address pins on its long edges always fall on a reserved met4
track. Turned, its met4 pins lie in a strip about 1 um wide along each long
edge, and the x origin puts both strips between reserved tracks.

* The delay-buffer SRAM sits in the west strip (about 520 um) at mid height,
  its write data facing the ingress pins on the west edge and its read data
  facing east toward the window. The delay model and host registers lie south
  of it.
* The eight coefficient SRAMs form a north row and a south row of four, with
  vertical channels of about 100 um between and beside them. The capture
  registers sit in the channels beside the data pins. A strip of about 30 um
  between each row and the core edge carries the far port's address, select
  and clock, and the phase copies sit beside the address pins that they
  drive.
* The interpolator fills the central band between the rows (about 560 um).
* The frequency shifter and egress take the east strip (about 500 um).
* North and south macros share their x ranges, so SRAMs cover the reserved
  tracks in only five bands, one for each macro column and one for the
  delay buffer.
* Pins: ingress west at mid height, egress east at mid height, host, clocks,
  resets and test on the south edge, ``clk`` near the centre of the south
  edge and ``hclk`` in the south-west.

Floorplan revision after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first-cut floorplan left an opening of 84 um (x 469 to 553 um) between
the rotated delay buffer, 683.1 um tall at mid height, and coefficient column
0 of the south row, which reaches 76 um above the buffer's lower edge. Every
route between the south-west pocket (host interface, delay model, fabric
reset) and the central band passes it: 226 nets crossed it at y = 704 um in
the release 1.0 layout, twenty of them clock trunks.

The four coefficient columns move east together by whole steps of 78.2 um,
the least common multiple of the 4.6 um reserved period and the 0.34 um met1
pitch, so that each SRAM keeps both of its alignments and every channel its
width. The vertical tracks free in the opening are met2 (pitch 0.46 um, 2.17
a um) and met4 (pitch 0.92 um, 1.09 a um, less every fifth track and the
tracks beside the 1.6 um straps every 55.2 um, about 0.82 a um): about 2.99
tracks a um, so 226 nets need about 76 um of opening. One step gives an
opening of 162 um; it is the smallest shift, since every um moves the far
banks away from the ``clk`` pin.

* Columns: one step (``column_shift_steps`` in the flow's settings),
  column 0 at x 631.69 um; the east strip narrows to about 458 um. The
  floorplan check holds the step to a common multiple of the two pitches and
  the channels to one width.
* ``clk`` stays in the south row's middle channel, between columns 1 and 2;
  ``hclk`` stays under the host registers.
* A placement region holds the host interface and every ``hclk`` register
  in the pocket from the core's south-west corner to 6 um west of where the
  first-cut plan put column 0, and up to the strip at the delay buffer's
  south pins (x 12.4 to 549.4 um, y 13.6 to 627.2 um), so that the ``hclk``
  trunks stay there. It ends below that strip, because the legalizer fails on
  cells of two regions that overlap.
* The placers keep every cell of no group out of a region, as a fence. A
  cell that the repairs or the tree builder put inside a region (the pocket
  or a strip at an SRAM's pins) therefore joins that region's group before
  each legalization and is legalized where it was put. Without that, in
  run R39, no ``hclk`` tree cell stood inside the pocket and 607 cells of no
  group stood in bands along its north and east edges, the ``hclk`` leaves
  up to 160 um from their registers, and the ``hclk`` trunks met at the
  pocket's north-east corner below the delay buffer, where 318 of the first
  global route's 341 tracks of overflow lay.

Floorplan for release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps release 1.1's die, core, pins, macro places, column step
and host pocket. The flow used to size the die from each synthesized
netlist, and release 1.1's core holds only up to 48.000%. Release 1.3's
netlist (31,070 cells, 302,941 um\ :sup:`2`) measures 48.05% of it, so the
die would have grown to 3,026.8 x 2,017.9 um, with every macro, pin and
supply point moved (design review, T2).

* The die (3,022.20 x 2,014.80 um) and the core (12.42, 13.60 to 3,009.78,
  2,001.92 um) are fixed settings of the floorplan. The die sizing only
  reports the netlist's utilization of that core, and the floorplan stops
  outside 48% +/- 2%.
* The ports are placed from a table of release 1.1's own floorplan
  (``flow/release_1_1_pins.csv``, written by ``make pin-table`` from commit
  21f650d), because the pin placer spreads each edge's ports by the netlist
  and moved 112 of the 210 signal ports with the prefetch ring in.
* The floorplan check in CI fails on a die, core or port that differs from
  these values.

The second ring doubles the 256 flops that release 1.1 held in the 30 um
strip at the delay buffer's read pins, which then overfills. The two rings
get a placement region of their own east of the buffer, sized from the
horizontal tracks that their nets need (design review, T3):

* The region is 331 um tall, so that the rings' 512 output nets take at
  most half of the 3.09 horizontal tracks a um (met1 less its cut, and
  met3).
* It starts 146 um above the band's lower edge, which is what the 226 nets
  between the pocket and the band need at the same share where they turn
  east out of the opening between the buffer and coefficient column 0.
* It is as wide as the rings' 13,453 um\ :sup:`2` of flops need at a
  density of 0.5, 81 um, at (474.6, 891.4) to (555.8, 1,222.8) um.
* The snapshot rotator and the window registers stay free. Held in the
  region as well, they took the delay model's place, and its registers
  spilled into the channel between columns 0 and 1, whose mouths then
  overflowed (run R46).

Placement repairs setup to a margin of 0.5 ns at ss on its estimates, so
that the tree is built for the cells that the long paths of the delay model
and the interpolator need. Release 1.1's placement read -0.043 ns there.
The repair only sizes cells and swaps pins (+0.705 ns in run R52). With
buffering allowed it put chains of repeaters into the opening above the
pocket and the mouths of the channel between columns 0 and 1, and the
second global route ended 318 tracks over (run R48).

Clock tree
~~~~~~~~~~

Both clock trees are built by a script of the flow from the placed netlist.
It finds every clock gate and every clock sink of a port by query and builds
the same structure for ``clk`` and ``hclk``, from the sinks up:

* Leaves are ``clkbuf_16`` (``clkbuf_8`` for 12 sinks or fewer within 0.055
  pF) with at most 24 sinks and 0.12 pF. At 0.14 pF, on the first layout of
  the 100 MHz netlist, a leaf that joined an SRAM clock pin and a register
  565 um apart read 157 ps of slew at tt once routed (run R54). The sinks of a leaf lie in one
  zone. The rows of SRAMs cut the core into zones (the strips and channels
  between and beside them, and the pocket west of coefficient column 0 below
  the delay buffer), so no leaf wire crosses an SRAM. A sink alone in its
  zone, such as the far port's clock pin of an SRAM or the one register of a
  bank on the other side of a row, gets a leaf of its own beside it.
* Each clock gate is an ``sdlclkp_4`` at the centroid of its bank. A compact
  bank (at most four leaves and 0.10 pF from the gate) is driven by its gate
  directly. A wider bank gets bank drivers (``clkbuf_16``, 0.40 pF each)
  beside its gate, so that the gate drives only short wires. A bank across
  two zones gets drivers in each, and only the gate's net crosses.
* Free-running registers and the SRAM clock pins form banks of up to 64
  sinks in one zone, each under a ``clkbuf_8`` that stands in for a gate.
  A stand-in's sinks span no more than half a bank driver's load (0.20
  pF). At 0.50 pF, on release 1.3's first layouts, four host registers in
  the pocket shared a stand-in with an SRAM clock pin 500 um east, and that
  bank was the latest on the clock wires. At 0.40 pF, on the 100 MHz
  netlist, two lone SRAM enable registers 1,170 um of star wire apart
  shared one, its two leaves were 0.2 ns later than any other, and 555 of
  the 579 leaves took delay cells (run R54).
  The far port's clock pins of each SRAM row are sinks in the outer strip.
* Above the gates, a tree of ``clkinv_16`` splits the gates and stand-ins by
  medians of their positions into two, four or eight parts, the most whose
  star of wires stays within 0.40 pF, each inverter at the centroid of its
  part. Near the top the branches are long and the splits binary. A part
  ends where one cell can drive it. A part reached after an even number of
  inversions ends in a ``clkbuf_16`` in place of an inverter pair, so every
  gate sees the true clock with one stage less on those branches. Once the
  tree is built, each top inverter and parity buffer (not the root and the
  cell that it drives, nor a bypass) moves in four sweeps to the median of
  its driver and its loads. At the centroids of their parts the top
  branches of release 1.3's tree ran about twice the straight distance from
  the pin to the gates, and the medians took 0.18 ns off its insertion
  delay.
* The root is a ``clkinv_16`` or ``clkbuf_16``, whichever keeps the count of
  inversions even, on the core edge above the pin. For ``clk`` that is the
  centre of the south edge, and a spine of about 970 um runs straight north
  from it to the first inverter, which stands above the pin at the height
  of the gates' centroid in the central band. (In run R34 that inverter
  stood at the centroid itself, 307 um west of the pin, so the spine ran
  slantwise and the branches of the east half came back across it.)
  ``hclk``'s first inverter stays at its gates' centroid: above its pin it
  made the tree 0.06 ns later on the clock wires in a trial on run R35's
  placement. The distribution then reaches the central band, the channels
  between the SRAM columns, the outer strips beyond both rows and the west
  and east strips, with 5 to 8 inverters from the root to a gate.
* The banks whose sinks arrive within 0.40 ns of the latest, at placement
  and again on the routed clock wires, hang two inverters higher, on the
  net of the same sense, the latest first and only while that net stays
  within the top load (0.40 pF): unbounded, the hoisting of run R24 loaded
  one inverter with eight branches and slowed every bank below it. A bank
  of that window that the load keeps from hanging higher, or that hangs
  below a parity buffer, takes a bypass instead: one ``clkbuf_16`` beside
  the upper inverter of the pair, on that inverter's input net, drives the
  bank alone in place of the two or three cells above it and all that they
  drive, at most two bypasses on one net. On the routed clock wires the
  banks are hoisted in two rounds, within 0.40 ns of the latest and then
  within 0.20 ns of the latest that the first round left, and every hoist
  there takes a bypass, because a bank's pin moved onto a net near its load
  slowed every bank below that net. In release 1.3's first layouts the
  frequency shifter's issue bank (88 registers in two clusters 1,000 um
  apart) was refused in the single round of the time, since two wide delay
  model banks had taken the two bypasses of its net, and it set the
  insertion delay. The net gains an input pin beside
  one that it has, not the wire to the bank. Runs R39 and R40 have 8
  bypasses from placement and 10 more from the routed clock wires (two of
  the first replaced by a higher one), 16 in the layout.
* No delay cell is set at placement. The clock stage (below) routes the
  clock nets before any signal; on their extracted wires the leaves within
  0.08 ns of the latest take ``clkbuf_16``, and in up to three rounds the
  leaves early by the shortest delay cell or more get one (``clkbuf_2``,
  ``clkdlybuf4s15_1``, ``clkdlybuf4s25_1`` or ``clkdlybuf4s50_1``) ahead of
  their input, the longest that does not pass the first round's latest
  arrival by more than 0.10 of the leaf's lead. That share was fitted on
  an early layout of release 1.3, where routing the signals added about
  0.33 ns a ns of clock path without delay cells and 0.20 a ns of delay
  cell, so an early leaf padded only to the latest arrival stayed early
  once the signals were routed. ``make pad-fit`` fits it again on a built
  layout. On the 100 MHz netlist it gave 0.130 and 0.168, a share of
  -0.03, but the layout built with -0.03 ended with 0.465 ns of skew at ss
  against 0.389 ns with 0.10, and the fit moves between layouts by more
  than that difference, so the share stays 0.10 (runs R56 and R58). Release 1.1 aimed 0.10 ns short of that arrival, and release
  1.2's netlist then kept 0.455 ns of skew on the clock wires and read
  0.663 ns once routed. A leaf early by less than the shortest delay cell, and by 0.08 ns
  or more, is made one size smaller instead, but only where the smaller
  cell keeps the registers' edges sharp (at most 0.15 ns of slew at tt):
  0.055 pF at most on a ``clkbuf_8`` and 0.030 pF on a ``clkbuf_4``.

Every cell of the tree and every gate is held against resizing and removal
by the later repairs.

Clock trunks by construction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunks' double spacing holds by construction, not by the router's rule
alone, which the global router drops in crowded gcells (GRT-0273) and the
detailed router narrows where it runs short of room. The flow's clock stage
works while every signal net waits:

#. Guards go round every supply shape on met3 and met4 (straps and the pads
   of the strap-to-rail vias): thin routing obstructions at the layer's
   spacing (0.30 to 0.31 um from the shape), so that a wire beyond one keeps
   at least 0.61 um from it. The SRAMs' signal pins on those layers get
   guards 0.40 um further out (0.70 to 0.71 um from the pin), since the
   signals reach them only later, with via pads up to 0.385 um beyond the
   pin: in run R34 such pads under the north row's pins lay 0.365 um from
   trunks that ran along the row's lower edge. The SRAMs' obstructions get
   guards on met3 at the layer's spacing, open within 1.5 um of each SRAM
   clock pin (run R36: 31 trunk via pads 0.54 to 0.565 um from an SRAM's
   obstruction). On met4 such a guard closed the corridor along an SRAM's
   side by which a leaf reached its clock pin, and the leaf crossed a
   reserved track instead, so met4 has none.
#. The trunks are routed on met3 and met4 alone (the router's layer range;
   only the ways into pins go lower) under their 0.6 um rule, and their
   antennas cured. Then the leaves are routed on any signal layer, inside
   guards round the trunks.
#. The banks latest on the extracted clock wires are hoisted or take a
   bypass (the new bypass buffers are legalized), the late leaves enlarged
   and the early ones delayed in up to three rounds (above);
   after each round the changed trunks and the leaves beside new delay cells
   are routed again.
#. Every trunk is taken up and routed again in one pass, and trunks that
   still come closer than 0.6 um to another trunk (one of each pair), or
   leave met3 and met4 away from their pins (the router's one-track jogs
   through met2: 10 audit faults in two trunks in run R36), are routed once
   more inside guards round all the others, in up to five passes. While a
   trunk waits to be routed, the guards stand open 0.8 um round its pins,
   enough for the via stack from a cell pin to met3; with the 1.5 um of
   pin access they let a trunk pass 0.365 um from another trunk's via (run
   R38). A trunk that is close again after the pass that took it up hands
   its turn to the trunks that it is close to, which are routed with the
   guards of the others closed round their pins: a trunk whose wire ends
   at its own pin counts whole, so a stand-in's wire that ended 0.43 um
   from the via at the output of the delay cell that it drives stayed so in
   four passes alike, and routing the delay cell's output net instead
   cleared it. A leaf close to a trunk is left to the route stage, which
   takes it up again inside the guards round the fixed trunks.
#. Every tree cell and clock gate is locked in place and every trunk held.

The route stage then marks the trunks' wires fixed, which the detailed
router routes round and never moves, and puts guards round them on met3 and
met4 at the same 0.30 um: on met3, where on-grid neighbours are 0.38 um
apart, that blocks the neighbouring track; on met4 (0.62 um apart) it leaves
on-grid neighbours free and acts only beside jogs and via pads. The signals
are routed, repaired and routed again round them. The tree is not changed
after the clock stage; the route stage checks that no tree cell moved or
changed and reports any trunk whose wire changed. The guards leave the
database at the end of the antenna stage.

Budget at ss. The table gives each level's share of the insertion delay of
``clk`` on the path to the latest register, and the budget that the level
is held to. The figures are those of ``make tree-budget`` on the release
run R40's layout and the sign-off's ss parasitics (stage delay with the wire
that leads to it). R40's latest register is in the window's read word,
behind a stand-in west of column 0, as R39's was; run R34 (release 1.1's
first release run, latest register behind the host response bank's clock
gate) and release 1.0's latest path (run R21) are given for comparison.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - run R40, ns
     - run R34, ns
     - run R21, ns
     - budget, ns
   * - port and spine to the root's output
     - ``clkinv_16``
     - 0.332
     - 0.366
     - 0.353
     - 0.36
   * - top inverters (5 on R40's and R34's paths, 7 on R21's)
     - ``clkinv_16``
     - 1.806
     - 1.841
     - 1.754
     - 1.80
   * - clock gate or stand-in
     - ``sdlclkp_4`` or ``clkbuf_8``
     - 0.268
     - 0.526
     - 0.311
     - 0.36
   * - bank driver
     - ``clkbuf_16``
     - 0.417
     - 0.446
     - 0.497
     - 0.50
   * - leaf, and its wire to the register
     - ``clkbuf_16``
     - 0.461
     - 0.420
     - 0.470
     - 0.48
   * - total
     -
     - 3.282
     - 3.600
     - 3.385
     - 3.50

R40 meets the 3.5 ns limit with 0.218 ns to spare, within the aim of 3.3
ns; its top inverters take 0.006 ns more than their share (R39: 3.296 ns,
its leaf 0.020 ns over). The skew is 0.581 ns at ss against the limit of
0.6 (aim 0.5). On the routed clock wires alone, before any signal, the clock
stage read the same tree at 2.833 ns and 0.415 ns of skew; the signals routed over and under the trunks slow every stage,
by 10 to 20% in R34's figures, which the guards on the trunks' own layers
do not prevent, and unevenly, so the balance made on the clock wires alone
falls short of the skew's aim. The trials on the tree are in
``runs/r24_floorplan.rst`` and ``runs/r35_release.rst``.

``hclk`` has the same structure. R40 gives an insertion delay of 1.952 ns
and a skew of 0.378 ns at ss (budget 0.5 ns), and 0.732 ns and 0.151 ns at
ff. R39 gave 2.559 ns and 0.508 ns at ss: its tree stood outside the host
pocket, along the pocket's edges, with leaves up to 160 um from their
registers (*Floorplan revision after release 1.0*).

Reset distribution
~~~~~~~~~~~~~~~~~~

Each reset synchronizer drives its domain through the ``test_mode`` bypass
multiplexer and a tree of buffers that the flow builds after global
placement and before any repair (the reset stage). The core tree reaches
the asynchronous pins of the ``clk`` domain's control, valid and state
registers, the fabric tree those of the ``hclk`` domain, and each tree also
carries the few data loads of its net (the other domain's synchronizer
input and, in the fabric, ten gates of the host interface). The trees are
signal nets on li1 to met4 with every reserved track left open. They are not
balanced, and every later repair leaves them alone.

* Synthesis's buffers on both nets are taken out. The synchronizer's two
  flops and its multiplexer move to the median of the loads (the fabric's
  stay in the host pocket), and the release flop's scan load gets a buffer
  of its own beside it. The synchronizer stays one synchronizer.
* The loads are split at the median of their wider spread until each
  cluster holds at most 16 loads and 0.10 pF with its star of wire. Upper
  levels group eight drivers within 0.20 pF, until four or fewer remain
  under a top buffer beside the multiplexer.
* Each buffer stands at the median of its cluster and its driver, out of
  the opening above the host pocket and of the 60 um round each end of a
  channel between macros. In release run R71 none stands in the opening,
  but two (``core_reset_0_4``, ``fabric_reset_0_32``) stand inside the
  band below the delay buffer's lower edge, in the pocket's top rows,
  since the stage moves a cell out of one keep-out box at a time. Each is sized (``buf_4`` to ``buf_16``) for its own load,
  and a driver with a load beyond 200 um is a ``buf_12``. A branch longer
  than 400 um gets ``buf_12`` repeaters, turning round a macro's halo where
  its line would cross the macro, so that no tree net carries more metal
  than that. The placement stage stops on a branch that legalization
  stretches past 600 um. The antenna cures free the tree nets for diodes
  and hold them again.
* Each synchronizer's first flop takes a tie cell of its own, since the
  constant that synthesis shares with every SRAM's write mask would
  otherwise reach it across the die.
* The stage meets the slew limit on every tree pin with the routed repairs'
  20% margin (0.60 ns at ss), since no later repair reaches the trees.

Removal is designed in. With ideal clocks on placement estimates, each tree
must leave at least 0.45 ns of removal slack at ss and at ff, which covers
the leaf skew that the clock trees add (0.39 ns at ss in release 1.4) on top
of the flop's removal time and the clock's hold uncertainty that the check
already holds (0.05 ns on ``clk``, 0.6 ns on ``hclk``). Delay cells
(``dlygate4sd3_1``) go between the multiplexer and the top buffer until it
does. The core tree needs none. The fabric tree needs two, about 0.6 ns at
ff and 1.9 ns at ss, against 20 ns of ``hclk``. In release run R71 the
reset stage read removal of +0.604 ns (core) and +0.624 ns (fabric) at ff
on these estimates, before any repair. The late stages' slew,
constant-net and hold fixes refuse to touch a tree and stop with an error
that names the tree net (``make tree-guard`` shows it on a bad leaf).

The trees of release run R71, timed on the sign-off's parasitics at
10.0 ns (``make clocks``; delays from the synchronizer's clock pin to the
latest and earliest release at the ends):

.. list-table::
   :header-rows: 1

   * - tree
     - levels, buffers
     - ends
     - corner
     - latest, earliest ns
     - recovery ns
     - removal ns
   * - core
     - 5 levels (57, 14, 6, 4 and the top), 24 repeaters
     - 205
     - ss / tt / ff
     - 4.641, 2.564 / 2.488, 1.340 / 1.621, 0.857
     - +5.055 / +7.125 / +7.994
     - +1.653 / +0.845 / +0.533
   * - fabric
     - 4 levels (33, 5, 1 and the top), 2 delay cells
     - 345
     - ss / tt / ff
     - 4.632, 4.051 / 2.391, 2.091 / 1.595, 1.394
     - +14.960 / +17.065 / +17.817
     - +2.550 / +1.048 / +0.521

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

* Every fifth met4 track (pitch 0.92 um, offset 0.46 um, so one each 4.6 um)
  carries a routing blockage over the whole die outside the SRAMs. Met4 power
  straps sit between reserved tracks.
* The ``clk`` and ``hclk`` nets from the port to the inputs of the last
  buffer level are trunks: every clock net from a port down to the inputs of
  the leaf buffers, clock-gate inputs and gate outputs included. A net that
  drives only clock gates is a trunk, because bank drivers or leaves follow
  every gate; a leaf net is one that drives a register or SRAM clock pin.
  Trunks route on met3 and met4 at double spacing (0.6 um) from every other
  net, supply shapes included, through a non-default rule and layer limits.
  Leaf nets are free. The trunks are routed and fixed ahead of the signals
  (section *Clock trunks by construction*), so that the signals route round
  their spacing.
* A trunk shape within 1.5 um of a pin of its own net is pin access. Only
  there may a trunk leave met3 and met4 or come closer than 0.6 um to
  another net. The cells' clock pins are on li1 and met1 at the site pitch,
  and the via stack from such a pin up to met3, with its landing pads, fits
  in 1.5 um of it. Beyond that a trunk has no reason to leave its layers
  or its spacing, so the audit counts every other shape.
* A script reads the installed kit's Liberty at build time, lists every cell
  with five or more input pins (clock, reset and scan pins count), and pads
  each instance of those cells by one site on both sides before every
  legalization. Datapath registers have no reset partly for this reason: a
  scan flop with an asynchronous reset has five inputs.
* An audit of the routed database reports reserved-track use, trunk wire off
  met3 and met4 beyond pin access or below double spacing, and padding on
  each listed instance, and fails on any.

ECO for release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2 was built as an ECO on release 1.1's final layout, because the
rest of the block was signed off and had to stay as it was. It did not
close (runs R43 and R44), and its patch, stage and targets left the head
with release 1.3. The description below is that of release 1.2's commits
(6cea493 to 3ba57f5). Release 1.1's RTL,
flow scripts and layout are frozen, and make rebuilds that layout from the
committed files. The change is a patch in ``eco/`` (RTL, model and
testbench) that make applies to a copy. The copy is synthesized, and the
sign-off's equivalence check proves the ECO's final netlist equal to that
synthesis.

The patch adds 256 ring flops behind eight new clock gates, 26 flops on
``clk`` for the second pointer, its count and the ring bits, one ring bit in
each of the issue and select copies, a two-way select ahead of the snapshot,
and the second pointer's compare and its port 1 address mux. The patched
copy synthesizes to 31,074 cells against release 1.1's 30,477.

Synthesis is flat and restructures logic far from the change, so the ECO
does not take the patched netlist as it stands. A script compares each
endpoint's fan-in cone (register inputs, clock gate enables, SRAM inputs and
output ports) in the two syntheses and on the routed netlist:

* A cone of the same form in both syntheses is unchanged (3,362 endpoints).
* A cone whose form differs but whose routed cone gives the same values over
  the same registers and ports in a random simulation is taken as
  restructured and kept (2,664). This screen is no proof; the equivalence
  check of the edited netlist is.
* The snapshot's 320 register inputs keep their routed rotator. Its ring
  inputs move behind 256 new two-way selects (``mux2_1``), a substitution
  written in ``eco/`` and checked by the same simulation before it is taken.
* The other 37 changed and 323 new endpoints get their cones from the
  patched synthesis.

The edits add 1,491 cells (284 flops, 8 clock gates and 1,199 gates, 256 of
them the selects) and remove 110, move 532 pins of 313 kept cells, and give
2,245 nets a new or a lost pin. ``make eco-netlist-check`` applies them to a
copy of the routed netlist and proves it equal to the patched RTL before any
layout work.

The ECO script works on the routed database:

#. It removes the cells whose logic changed and places the
   patch's cells near the unit's present cells, with every unchanged cell
   locked. The new cells with five or more inputs are padded before every
   legalization, as in the flow.
#. It hangs the new gates and registers on the ``clk`` tree. New trunk wire
   goes on met3 and met4 by construction, with the signals in the gcells
   that it touches ripped up first (*Clock trunks by construction*).
#. It stitches the new scan flops into the chains.
#. It repairs setup and hold incrementally, routes and fills.

Clock budget. In R40 the ``clk`` tree spans 2.701 to 3.282 ns at ss, so a
new sink must arrive between 3.282 - 0.6 = 2.682 ns and 2.701 + 0.6 = 3.301
ns to keep the skew within 0.6 ns, which also keeps the insertion within
3.5 ns. R40's latest register is the window's read word, in the unit that
changes, and no new load goes on its bank driver or its leaf (``clk_L0_552``
in R40).

Scan. The chains stay eight. Every new flop is on ``clk``, so the new flops
join chains 0 to 6, spread by location so that each chain takes its share.
With 284 new flops that is at most 41 a chain, and the longest chain grows
from 654 to at most 695 flops.

The ECO has its own sign-off configuration. It includes the same locked
limits, and its ``[frozen]`` table starts from release 1.1's final layout
and keeps the ports, pins, pin order and outline, and the placement and the
clock tree except for listed cells, each with its reason. The clock tree
item compares each tree cell's sinks, so the tree cells outside the window
unit that gain a new gate or flop as a sink are listed as well. The project's
own checks hold on the ECO's layout as on release 1.1's: the audit with 0
faults, clocks, utilization, latency, the four-state check and scan through
all eight chains. ``make signoff`` rebuilds and signs off release 1.1 and
the ECO from a clean checkout, and the hand-off views of release 1.2 come
from the ECO's layout with release 1.1's pins and abstract.

The ECO's own targets are goals on the sign-off's figures of the frozen
check, derived from the edits above before the layout was run.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
   * - ``cells_added``
     - at most 1,900
     - the 1,491 added cells and about 24 new tree cells (a bank driver and
       leaves for each new gate), with a quarter more for the buffers of the
       incremental repair
   * - ``cells_removed``
     - at most 140
     - the 110 removed cells, with a quarter more for repair buffers on their
       nets
   * - ``cells_moved``
     - at most 0
     - every unchanged cell is locked through each legalization
   * - ``nets_rerouted``
     - at most 5,600
     - the 2,245 nets with a new or a lost pin, and about 3,100 signal nets
       taken up in the gcells that new trunk wire crosses (a trial of the
       stage on edits of the same size), with 5% more

ECO for release 1.8
~~~~~~~~~~~~~~~~~~~

Release 1.7 took the counts' synchronizer out of the fabric reset and was
laid out anew (run R81). Its placement crowded the top of the channel
between the lower coefficient columns 0 and 1, and its global routes ended
417, 439 and 28 tracks over, where release 1.6's ended 6, 10 and 24. A
change of a few dozen flops needs no new placement, so release 1.8 carries
the same RTL change as an ECO on release 1.6's routed database.

Release 1.6's RTL (``rtl/``), flow scripts and layout are frozen, and make
rebuilds that layout from the committed files. The change is
``eco/count_sync.patch``, which make applies to a copy of the RTL in
``build/eco``. The copy is synthesized with the frozen settings
(``make eco-synth``). The sign-off proves the ECO's final netlist equal to
that synthesis and checks it against the copy's RTL.

The patch changes the host interface alone. In the netlist:

* The 36 flops of the counts' synchronizer keep their cells and places.
  Their reset pins leave the six leaf nets of the fabric tree that reached
  them and are tied high, by one tie cell for each of those leaves at the
  median of its synchronizer flops, as the reset stage does for each
  synchronizer's first flop (*Reset distribution*).
* The single settle flop is the third of release 1.6's three, whose output
  cone is unchanged, and its data input takes the nearest new tie. The
  first two flops go with the four hold buffers that drove only them, and
  with the buffer and tie cell that fed the first flop its constant from
  across the die.
* The leaf buffer of the fabric tree that reached synchronizer flops only
  (``fabric_reset_0_1``) goes, so that no tree buffer is left without a
  load.
* Scan chain 7 passes from the first settle flop's scan input to the
  register that followed the second, and holds 422 flops (424 before).
  Chains 0 to 6 do not change.

``flow/eco_count_sync.tcl`` makes these edits on release 1.6's final
database. Every start cell is locked while the ties are legalized, the
trunk guards are placed as in the final stage, and only the nets whose pins
change lose their wires and are routed again, inside an incremental global
route. The stage then repairs antennas where the router's check finds any,
fills, and writes the layout with its scan chain list.

The ECO has its own sign-off configurations (``signoff/rdt_eco.toml`` and
``signoff/rdt_100_eco.toml``). They include the same locked limits and the
second bench with ``test=fabric_first_read``, and their ``[frozen]`` table
starts from release 1.6's final layout and keeps the ports, pins, pin order
and outline, and the placement and the clock tree except for the removed
cells, listed with their reason. The project's own checks run on the ECO's
layout and the copy's RTL (``make eco-own-checks``). ``make signoff``
rebuilds and signs off release 1.6 and then the ECO from a clean checkout,
and ``make handoff`` writes the views of the ECO's layout.

The ECO's own targets are goals on the sign-off's figures of the frozen
check. They were set from the stage's first trial and a first run of the
frozen check alone, with margin, before the whole sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
   * - ``cells_added``
     - at most 8
     - the six ties, and two diodes for an antenna repair on the routed nets
   * - ``cells_removed``
     - at most 16
     - the nine removed cells that the check counts (it leaves out the six
       diodes of the constant's net), with room for buffers and diodes that
       a repair of the routed nets could take away
   * - ``cells_resized``, ``cells_moved``
     - 0
     - every start cell is locked, and nothing is repaired
   * - ``nets_rerouted``
     - at most 40
     - the 16 nets whose pins change and the nine that leave with the
       removed cells, with room for nets beside them that the router moves

Power
-----

VPWR and VGND use met1 rails, met4 vertical straps and met5 horizontal
straps. The SRAM rings (``vccd1``, ``vssd1``) join the grid from met5. The
chip feeds the met5 straps at the west and east die edges, and those points
are the sign-off's power sources. The static drop limit is 3% of the supply
on each rail, with 8 mW for each SRAM.

Current density
~~~~~~~~~~~~~~~

Every wire segment and via array of ``VDD`` and ``VSS``, and every wire
and cut of the ``clk`` and ``hclk`` trees, is held to the kit's current
limits. The technology LEF states them at a junction temperature of 90 C,
and the block's slow corner is 100 C, so each limit is derated by Black's
equation with an activation energy of 0.9 eV and a current exponent of 2:

.. math::

   f = \exp\left(\frac{E_a}{n k}\left(\frac{1}{T_{100}} - \frac{1}{T_{90}}\right)\right) = 0.680

with the temperatures in kelvin. The equation covers the average limit.
We apply the same factor to the RMS limit of the clock wires as a margin of
our own choice.

.. list-table::
   :header-rows: 1

   * - layer
     - average limit at 90 C
     - at 100 C
     - RMS limit at 90 C
     - at 100 C
   * - met1, met2
     - 2.8 mA/um
     - 1.905 mA/um
     - 6.1 mA/um
     - 4.149 mA/um
   * - met3, met4
     - 6.8 mA/um
     - 4.625 mA/um
     - 14.9 mA/um
     - 10.13 mA/um
   * - met5
     - 10.17 mA/um
     - 6.918 mA/um
     - 22.34 mA/um
     - 15.20 mA/um
   * - mcon
     - 0.36 mA a cut
     - 0.245 mA a cut
     -
     -
   * - via
     - 0.29 mA a cut
     - 0.197 mA a cut
     -
     -
   * - via2, via3
     - 0.48 mA a cut
     - 0.326 mA a cut
     -
     -
   * - via4
     - 2.49 mA a cut
     - 1.694 mA a cut
     -
     -

The checks read the limits from the installed technology LEF at run time,
and li1, which has none, is reported and not judged.

Supply grid
^^^^^^^^^^^

The supply check (``make supply-current``) reads the sign-off's solver
currents of every supply segment in the 100 MHz grade, the drawn width of
each wire and the cut count of each via array from the routed layout. The
solver runs on the workload's power at tt, so its currents are scaled to
the fast corner by the ratio of the workload's power at ff to that at tt
on the same activity, 1.045 in release run R77. Each SRAM keeps the
sign-off's estimate of 9.5 mW at both corners, so the ratio comes from the
cells alone. A wire's width is the narrowest cross-section of the union of
the net's shapes along the segment. A via array is judged on the current
through all its segments against all its cuts. The solver cuts a long array,
such as the 1 x 254 arrays on an SRAM's ring bar, into many segments whose
nodes do not follow the cuts, so those segments are reported with their
nearest cuts and not judged on their own.

Each SRAM takes its current through the met4-to-met5 cuts where the core's
met4 straps cross the met5 pair over its ring. In release 1.5 each such
crossing was one via4 cut, and the solver put up to 7.2 mA through it at
tt, against 1.69 mA. Every crossing on those straps within 100 um of an
SRAM now has an array of two columns and three rows. Its met4 landing is
2.78 um wide and keeps the 0.30 um clearance from the reserved tracks (0.76
um on each side of a strap midway between two tracks, exactly 0.30 um at the
two straps west of the delay buffer). The met5 strap is widened to 4.62 um,
away from its partner, over a length of 3.02 um. The shapes are grid metal and not pin shape, so the abstract keeps
release 1.1's pins. Two rows would carry 7.5 mA on four cuts, 1.11 of the
limit (study R73), because the array's resistance hardly changes the
current that the grid sends through a crossing. The ring bars themselves
are the SRAM's own 1.74 um met4 pins, which take one row of cuts only.

Clock trees
^^^^^^^^^^^

The clock check (``make clock-current``) gives each routed segment of each
clock net the charge ``Q = C V`` of the capacitance behind it, away from the
driver, at the ff supply of 1.95 V. Each net's extracted capacitance at ff
(the sign-off's parasitics, coupling at full value) is spread over its
wires by length times the layer's capacitance per um, and the pins add
their Liberty capacitance. Each edge is taken as a triangular current pulse
that lasts the driver's fastest output transition at ff, ``tr``, and there
are two edges in a period ``T``:

.. math::

   I_{peak} = \frac{2Q}{t_r}, \qquad
   I_{rms} = Q\sqrt{\frac{8}{3\,t_r T}}, \qquad
   I_{avg} = \frac{Q}{T}

Wires on met1 to met4 are held to the RMS limit at the width of the metal
drawn over the whole segment, a via pad included where it covers the
segment. Each cut is held to the average limit with the current of one
direction, ``Q/T``, since a cut carries the charge of each edge one way. The
worst tree net (a ``clkinv_16`` driving 0.39 pF with a 0.18 ns edge)
carries 0.93 mA RMS at 10.0 ns. A clock net over its limit would be split
at its driver, not widened, because a met4 trunk wider than 0.34 um loses
its 0.6 um gap to the tracks beside it. The reset trees' wide drivers are
listed with their peak current and not judged, since the trees switch only
at a reset.

Figures
^^^^^^^

Release run R77, at 100 MHz (the supply at the ff scale, the clock nets at
10.0 ns):

.. list-table::
   :header-rows: 1

   * - check
     - layer
     - worst ratio
     - where
   * - supply
     - met1 / met4 / met5
     - 0.23 / 0.78 / 0.66
     - ``VDD`` strap at x 1603.56 um (met4)
   * - supply
     - via / via2 / via3 / via4
     - 0.34 / 0.25 / 0.25 / 0.83
     - one via4 cut at (1603.56, 1276.03) um
   * - supply, SRAM crossings
     - via4, 2 x 3 cuts
     - 0.74
     - (1603.56, 1305.14) um, between columns 1 and 2
   * - clock
     - met1 / met2 / met3 / met4
     - 0.86 / 0.80 / 0.31 / 0.31
     - ``clkinv_16`` trunk drivers (``clk_top_751_net``, ``clk_top_786_net``)
   * - clock
     - mcon / via / via2 / via3
     - 0.31 / 0.38 / 0.23 / 0.23
     - the same driver's via stack
