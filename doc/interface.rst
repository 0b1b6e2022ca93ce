Punata-RDT interface
====================

``rdt`` has two clock domains. The core domain on ``clk`` takes the sample
beats, runs the delay model, the filters and the NCO, and drives the output
beats. The fabric domain on ``hclk`` holds an AHB-Lite slave with the control,
status and staging registers and a window onto the coefficient SRAMs. Loads,
coefficient accesses, the enable and the status cross between the two.

This note gives what a testbench sees at the ports and registers, and the
outcome wherever two requests meet. The arithmetic, the delay model, the
pipeline and the effect of each reset inside the block are defined in
*Punata-RDT specification*, and we cite its sections rather than repeat them.
The testbench (``tb/rdt_tb.sv``, with the cases that ``model/gen_cases.py``
writes from the bit-true model) checks the rules below. Its runs are named by
their plusargs (``test=NAME``), and a rule that no run checks is marked as
such. The host bench (``tb/rdt_host_access_tb.sv``) measures the length of
each coefficient access. Numbers of cycles are derived from the RTL at the
clock periods of *Punata-RDT specification*, *Clocks, resets and modes*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 5 5 12 24 40

   * - port
     - dir
     - width
     - clock
     - reset
     - function
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low. Takes effect at once and is released
       through two ``clk`` edges. Its minimum length is in the
       specification, *Resets*
   * - ``hclk``
     - in
     - 1
     -
     -
     - fabric clock
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     -
     - fabric reset, active low, released through two ``hclk`` edges
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - ignored while the core is in reset (see *Resets*)
     - a beat is present at this edge
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - ignored with ``in_valid``
     - four samples, as in the specification, *Ingress and sample count*
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - 0 from the fall of ``rst_n``, at once
     - one output beat, one pair of instants
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - not reset, unknown until the first beat
     - the pair, as in the specification, *Egress*
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - ignored while the fabric is in reset (see *Resets*)
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - as ``ahb_hsel``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - as ``ahb_hsel``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - as ``ahb_hsel``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - as ``ahb_hsel``
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - as ``ahb_hsel``
     - write data, valid through the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - as ``ahb_hsel``
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 1
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0
     - ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - 0
     - read data
   * - ``scan_en``
     - in
     - 1
     - both
     -
     - 0 in functional mode, 1 in scan shift
   * - ``test_mode``
     - in
     - 1
     - both
     -
     - 0 in functional mode. At 1 the reset synchronizers pass the port
       resets straight through (specification, *Modes*)
   * - ``scan_in``
     - in
     - 8
     - bits 6:0 ``clk``, bit 7 ``hclk``
     -
     - scan chain inputs, ignored while ``scan_en`` is 0
   * - ``scan_out``
     - out
     - 8
     - bits 6:0 ``clk``, bit 7 ``hclk``
     - 0 in the RTL
     - scan chain outputs. In the netlist each bit is the last flop of its
       chain and has no meaning in functional mode

``scan_en`` and ``test_mode`` must be 0 in functional mode. Either of them at 1
opens all clock gates, and the held registers (``out_data`` among them) then
load in each cycle.

From the first reset of both domains on, ``out_valid``, ``ahb_hreadyout``,
``ahb_hresp`` and ``ahb_hrdata`` are always known. Before that first reset
nothing at the outputs is defined. The testbench checks the four outputs in
each run, in ``test=reset_sweep`` after a period of random traffic on both
ports, and the four-state check (``make xcheck``) checks them from an unknown
start with both resets low from time zero.

Samples in and out
------------------

The beat format, the write count and the instant at which each sample counts
as arrived are given in the specification, *Ingress and sample count*. The
output beat is given in *Egress* and the latency in *Pipeline and latency*.
There is no backpressure on either side.

* When the output restarts after a reset or a cleared enable is given in the
  specification, *Loads*. Until then ``out_valid`` stays 0.
* A beat launched at the last edge before ``rst_n`` falls can last less than
  a cycle, and ``out_data`` keeps that beat.
* Each output beat equals the bit-true model's, in the model's order, with
  no beat missing or added. The only exception is a pair issued in overrun
  (specification, *Pair issue*), whose data are not defined.
* The latency is checked as follows. The smallest latency of a run, counted
  from the arrival of a pair's last sample to the edge that launches its
  beat, must equal the specification's. Each pair must then leave at exactly
  that latency, or one cycle after the pair before it where that is later.
  Two kinds of pair may leave later but not earlier: a pair whose samples
  came in beats on consecutive cycles, and the first pair after a jump
  (specification, *Window*). Since release 1.2 the second kind is only the
  first pair of a load decided with less than the least lead, or of a first
  load on an invalid model (see *Jumps*).

Every run checks the data and the latency. ``test=rate160`` adds beats on
consecutive cycles, ``test=behind`` a jump, and ``test=workload`` reports the
input rate over 1,600 cycles at one beat every other cycle. The jump runs
are listed under *Testbench*.

Host bus
--------

The slave follows AHB-Lite with word transfers only. A transfer is taken at a
rising ``hclk`` edge where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are all 1, which ends its address phase. IDLE and BUSY transfers and cycles
with ``ahb_hready`` at 0 start nothing. Transfers can run back to back, with
each address phase overlapping the data phase before it. A register write
takes effect at the edge that ends its data phase, so a read right behind it
returns the new value.

``ahb_hreadyout`` is 1 whenever no transfer of this slave is in its data
phase. ``ahb_hrdata`` carries the data only in the cycle that completes a
read with OKAY, and is 0 in all other cycles. An ERROR response takes two
cycles. The first has ``ahb_hreadyout`` at 0 and the second at 1, with
``ahb_hresp`` at 1 in both. A transfer whose address phase falls in the
second cycle is taken as usual. A transfer that gets ERROR changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 50 12 14 24

   * - access
     - response
     - data phase (``hclk`` cycles)
     - checked by
   * - IDLE or BUSY, or ``ahb_hready`` at 0
     - none taken, OKAY
     - 1
     - ``test=ahb``
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0
     - ERROR
     - 2
     - ``test=ahb``
   * - any address in 0x0100 to 0x3FFF or 0x8000 to 0xFFFF
     - ERROR
     - 2
     - ``test=ahb``
   * - register read (0x00 to 0xFF)
     - OKAY
     - 1
     - ``test=ahb``
   * - ``CONTROL`` write while ``STATUS.core_in_reset`` is 1
     - ERROR
     - 2
     - ``test=core_reset``
   * - staging write (0x10 to 0x34) while ``STATUS.load_busy`` is 1
     - ERROR
     - 2
     - ``test=loads``
   * - ``ARM`` write while ``STATUS.load_busy`` or
       ``STATUS.core_in_reset`` is 1
     - ERROR
     - 2
     - ``test=loads``, ``test=core_reset``
   * - any other register write
     - OKAY
     - 1
     - ``test=ahb``, ``test=core_reset``
   * - coefficient access while ``CONTROL.enable`` or
       ``STATUS.core_in_reset`` is 1
     - ERROR
     - 2
     - ``test=ahb``, ``test=core_reset``
   * - coefficient access to macro ``COEF_MACROS`` or above
     - ERROR
     - 2
     - not reached at ``TAPS`` = 20, which uses all eight macros
   * - coefficient access that the core refuses, because a pair is still
       between its issue and its coefficient capture
     - ERROR
     - 11 at 85 MHz, not counted at 100 MHz
     - not reached (see *When requests meet*)
   * - coefficient access in progress when the core reset is seen
     - ERROR
     - ends at the third edge after the edge at which ``core_in_reset``
       rises
     - ``test=reset_sweep``
   * - any other coefficient access
     - OKAY
     - 10 at 85 MHz, 9 at 100 MHz
     - the host bench, measured in run R60. Each run that loads
       coefficients bounds it

A coefficient access waits for a handshake with the core. The request leaves
at the edge after the address phase and passes three ``clk`` stages. The core
takes four cycles for the SRAM access and one to toggle the acknowledge, which
passes three ``hclk`` stages. One more edge registers the answer, and the cycle
after it gives the response. The acknowledge therefore toggles seven to eight
``clk`` cycles after the request leaves, depending on where the first ``clk``
edge falls. That is 82.3 to 94.1 ns at 85 MHz and 69.7 to 79.6 ns at 9.95 ns.
Each range lies between two ``hclk`` edges 20 ns apart, so the phase between
the clocks does not change the count, which is 10 cycles at 85 MHz and 9 at
100 MHz.

The host bench measures these counts as the table gives them, from the edge
that ends the address phase to the edge at which ``ahb_hreadyout`` is 1,
that edge included. At each period it makes 64 coefficient writes and then
reads them back, alone and up to three back to back, after zero to nine idle
cycles. It passes only if every access takes the expected count, and if the
address phase of at least one write and one read has ended in each eighth of
the ``clk`` period. In run R60 every access took the count below, in both
simulators (``make bench-host``).

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - writes
     - reads
   * - 11.764 ns (85 MHz)
     - 64 of 10 cycles
     - 64 of 10 cycles
   * - 9.95 ns (100 MHz grade)
     - 64 of 9 cycles
     - 64 of 9 cycles

The simulation has no metastability. In silicon a synchronizer that resolves
a cycle late can add one cycle on either side. At 9.95 ns the latest toggle
comes 0.4 ns before an ``hclk`` edge, and at exactly 10.0 ns it can coincide
with one, so a 100 MHz access can also take 10 cycles. In R60 the host bench
at 10.0 ns, with the rising edges of the two clocks aligned, gave 10 cycles
for every access. The design's testbench fails an access that takes more
than 16 cycles and stops at 200.

Register map
------------

Unused bits read 0 and ignore writes. The words from 0x3C to 0xFC read 0
and ignore writes with OKAY. The reset value is the value after a fabric
reset. Reading ``ARM`` gives 0.

.. list-table::
   :header-rows: 1
   :widths: 10 15 7 15 7 10 36

   * - offset
     - register
     - bits
     - field
     - access
     - reset
     - meaning
   * - 0x00
     - ``CONTROL``
     - 0
     - ``enable``
     - RW
     - 0
     - runs the core. Held at 0 while ``core_in_reset`` is 1
   * - 0x04
     - ``STATUS``
     - 0
     - ``late``
     - W1C
     - 0
     - a load was refused as late (specification, *Loads*)
   * -
     -
     - 1
     - ``invalid``
     - W1C
     - 0
     - a load was refused as invalid (specification, *Loads*)
   * -
     -
     - 2
     - ``clamp``
     - W1C
     - 0
     - a pair held its step (specification, *Delay model*)
   * -
     -
     - 3
     - ``overrun``
     - W1C
     - 0
     - a pair issued in overrun (specification, *Pair issue*)
   * -
     -
     - 4
     - ``core_reset``
     - W1C
     - 0
     - the core was seen in reset. Set at the edge after each cycle in
       which ``core_in_reset`` is 1
   * -
     -
     - 8
     - ``load_busy``
     - RO
     - 0
     - an armed load is in transfer or waits behind a pending one
   * -
     -
     - 9
     - ``load_pending``
     - RO
     - 0
     - the core holds a pending load and a valid model
   * -
     -
     - 10
     - ``model_valid``
     - RO
     - 0
     - the core has a valid delay model
   * -
     -
     - 11
     - ``core_enable``
     - RO
     - 0
     - the core's copy of ``CONTROL.enable``
   * -
     -
     - 12
     - ``core_in_reset``
     - RO
     - 0
     - the core is in reset, as seen on ``hclk``
   * - 0x08
     - ``OVERRUN_COUNT``
     - 15:0
     - count
     - RO
     - 0
     - pairs issued in overrun since the core reset, modulo 2\ :sup:`16`.
       Reads 0 while ``core_in_reset`` is 1
   * - 0x0C
     - ``CONFIG``
     - 7:0
     - ``TAPS``
     - RO
     - 20
     - taps of each filter (specification, *Parameters*)
   * -
     -
     - 11:8
     - ``COEF_MACROS``
     - RO
     - 8
     - coefficient SRAMs
   * - 0x10
     - ``X_LO``
     - 31:0
     - ``x[31:0]``
     - RW
     - 0
     - staged load. The formats are in the specification, *Delay model*.
       Staging registers are cleared only by a fabric reset
   * - 0x14
     - ``X_HI``
     - 15:0
     - ``x[47:32]``
     - RW
     - 0
     -
   * - 0x18
     - ``D1_LO``
     - 31:0
     - ``d1[31:0]``
     - RW
     - 0
     -
   * - 0x1C
     - ``D1_HI``
     - 15:0
     - ``d1[47:32]``
     - RW
     - 0
     -
   * - 0x20
     - ``D2_LO``
     - 31:0
     - ``d2[31:0]``
     - RW
     - 0
     -
   * - 0x24
     - ``D2_HI``
     - 15:0
     - ``d2[47:32]``
     - RW
     - 0
     -
   * - 0x28
     - ``K_LO``
     - 31:0
     - ``K[31:0]``
     - RW
     - 0
     -
   * - 0x2C
     - ``K_HI``
     - 15:0
     - ``K[47:32]``
     - RW
     - 0
     -
   * - 0x30
     - ``NCO_FREQ``
     - 31:0
     - ``nco_freq``
     - RW
     - 0
     -
   * - 0x34
     - ``NCO_PHASE``
     - 31:0
     - ``nco_phase``
     - RW
     - 0
     -
   * - 0x38
     - ``ARM``
     - 31:0
     -
     - WO
     -
     - a write of any data arms the staged load
   * - 0x4000 to 0x7FFF
     - coefficients
     - 31:0
     - phase ``haddr[13:5]``, macro ``haddr[4:2]``
     - RW
     - not reset
     - bits 32m + 31 to 32m of the phase's word for macro m
       (specification, *Interpolator*). Macro 7 keeps bits 15:0 and reads
       0 above them

The testbench checks the widths, the read-only and unused words and
``CONFIG`` in ``test=ahb``, the clear of the sticky bits by writing 1 and the
live bits' indifference to writes in ``test=ahb`` and ``test=clamp``, and the
count in ``test=restart``.

Status timing
~~~~~~~~~~~~~

* ``load_busy`` is a fabric register. It rises at the edge that takes the
  ``ARM`` address phase and falls at the edge at which the core's answer
  arrives. From that edge on, ``STATUS`` shows the outcome that the table
  under *Loads* gives. For a load that waits behind none, ``load_busy`` is 1
  for 7 to 8 ``hclk`` cycles at 85 MHz and 6 to 7 at 100 MHz (run R79, at
  11.764 and 9.95 ns).
* ``load_pending``, ``model_valid``, ``core_enable`` and ``core_in_reset``
  pass a two-stage synchronizer on ``hclk`` and show a change in the core at
  the second ``hclk`` edge after it. ``STATUS.core_enable`` follows a
  ``CONTROL`` write 2 or 3 ``hclk`` cycles after the write's data phase.
  The live bits cross separately, and ``load_pending`` follows
  ``model_valid`` one ``clk`` edge later, so one read can show one bit's
  change before another's.
* ``OVERRUN_COUNT`` follows the core's count one ``hclk`` edge after the live
  bits, and ``clamp`` or ``overrun`` is set one edge after that. The counts
  cross Gray-coded, so a read gives the old or the new count and not a mix.

Loads
-----

The host writes the six values into the staging registers in any order,
writes ``ARM``, polls ``STATUS`` until ``load_busy`` is 0, and reads the
outcome. The checks, their order, the handling of a second load armed while
one is pending and the instant at which a load takes effect are in the
specification, *Loads*. The core copies the staging registers after ``ARM``
and before ``load_busy`` falls, so the load carries the values written before
``ARM``. Staging registers keep their values after the load and across a
core reset.

.. list-table::
   :header-rows: 1

   * - outcome
     - ``STATUS`` when ``load_busy`` falls
   * - refused as invalid
     - ``invalid`` set
   * - refused as late
     - ``late`` set, the running model continues
   * - taken at once, on an invalid model
     - ``model_valid`` 1
   * - pending
     - ``load_pending`` and ``model_valid`` 1
   * - lost to a reset
     - none of these (see *When requests meet*)

``test=loads`` checks each outcome, the ERROR responses while a load waits
behind a pending one, and the order in which the two take effect.
``test=clamp``, ``test=restart`` and ``test=ahb`` add further loads.

Jumps
~~~~~

A load that moves the position is a jump. In release 1.1 the first pair of
a jump waits while the window is refilled (specification, *Window*), and at
the full input rate each backward jump adds that stall to the latency of
every later pair (design review, S1). The host of release 1.1 must therefore not jump
while the input runs at the full rate.

Releases 1.2 and 1.3 remove that rule. A load decided with at least the
least lead of 80 instants (specification, *Prefetch ring*), counted as
``K - N`` at the edge at which the core decides it, takes effect with no
stall at any input rate, jump or not. Release 1.3 keeps release 1.2's least
lead. The host cannot read ``N``, but a load armed well ahead of ``K``, as
the 10 ms updates are, has a lead far above the least one. A long lead does
no harm, since the prefetch starts only near ``K``.

* A load decided with less than the least lead is taken as pending, or at
  once on an invalid model, and ``STATUS`` shows the same outcome as for any
  other load. No bit marks the refill. Its first pair waits for the refill
  as in release 1.1, and at the full input rate the stall stays in the
  latency of every later pair.
* A load whose ``K`` has passed is refused as late, as in release 1.1.
* A load armed while another is pending waits behind it as in release 1.1.
  It is prefetched when its own decision finds ``K - N`` of at least the
  least lead, and its prefetch starts no earlier than the issue of the first
  pair of the load before it (*When requests meet*). It is decided zero to
  two pairs after the load before it is applied, so a host that queues
  loads keeps their ``K`` at least 84 instants apart to be sure of the
  prefetch.

Coefficients
------------

The host clears ``CONTROL.enable`` and then reads or writes the coefficient
window, with the responses given under *Host bus*. Clearing the enable drops
the delay model (specification, *Loads*), so the host must arm a new load
after changing coefficients. Because the SRAMs are not reset, each phase that
a model will use must be written before the first load.

Every run writes the phases that its model uses before the first load.
``test=ahb`` writes and reads back all 512 phases, and ``test=restart``
rewrites phases between two loads.

Resets
------

What each reset clears inside the block is given in the specification,
*Resets*. At the ports the following holds.

* The core is in reset from the fall of ``rst_n`` to the second ``clk``
  edge after its rise, so the first beat taken is the one at the third edge.
  The fabric sees the reset through ``core_in_reset`` (see *Status timing*),
  which rises at the second ``hclk`` edge after ``rst_n`` falls and clears at
  the second to fourth ``hclk`` edge after it rises. Before the fabric sees
  the reset it still takes ``CONTROL`` writes, ``ARM`` and coefficient
  accesses, with the outcomes listed under *When requests meet*.
* The fabric is in reset from the fall of ``hresetn`` to the second ``hclk``
  edge after its rise, so the first address phase taken is the one that ends
  at the third edge. A transfer before that is ignored but completes as a
  zero-wait OKAY, with ``ahb_hrdata`` at 0.
* The core sees a fabric reset at the second ``clk`` edge after its fall,
  and its enable and model fall within two more edges.
* The fabric's view of the core reset starts as running after a fabric
  reset. With ``rst_n`` released before ``hresetn``, together with it, or up
  to about 15 ns after it, the core has left its reset before the fabric
  samples it, and ``STATUS.core_reset`` stays 0. It is set when
  ``rst_n`` rises more than about 50 ns after ``hresetn``, and may or may not
  be set between the two.

In simulation a reset that is low from time zero has no falling edge. It then
takes effect at the first rising edge of its clock. The testbench starts each
run with a reset pulse after 2 ns, and the four-state check holds both resets
low from time zero.

``test=core_reset`` and ``test=fabric_reset`` reset one domain in full
traffic and check the status, the responses during and right after the reset,
the dropped beats, and the silence until a new load. ``test=reset_sweep``
applies resets of the minimum length to either domain and to both, once with
random values in all ten staging registers and then at 34 offsets across a load
transfer and across a coefficient write.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - case
     - outcome
     - checked by
   * - staging write directly before ``ARM`` (its data phase in ``ARM``'s
       address phase)
     - the load carries the value written
     - not checked
   * - ``ARM`` directly before a staging write or a second ``ARM``
     - ``load_busy`` is already 1 in the second transfer's address phase, so
       it gets ERROR, and the staging register keeps the armed value
     - ``test=loads``, with idle cycles between the transfers
   * - staging write or ``ARM`` while a load is pending in the core and
       ``load_busy`` is 0
     - OKAY. The pending load keeps its own copy of the values, and a new
       load waits as the specification, *Loads*, gives
     - ``test=loads``
   * - a load decided while the pair that it names is about to issue
     - taken if ``K`` is at or above the first instant of the pair that
       issues next at the decision edge, late if below (specification,
       *Loads*). The host cannot tell which pair that is, so either outcome
       can occur for a ``K`` within a few pairs of the issuing one. The load
       does not stay pending
     - ``test=reset_sweep`` (64 loads with ``K`` over eight pairs around
       the issuing one)
   * - ``CONTROL.enable`` cleared while a load is pending
     - the model and the pending load are dropped at the edge at which the
       core sees the enable at 0
     - ``test=restart``
   * - ``CONTROL.enable`` cleared while a load is in transfer, including
       ``CONTROL`` written directly after ``ARM``
     - the order is free. A load that the core decides before it sees the
       enable at 0 is taken and dropped at once, with no sticky bit. A load
       decided afterwards is refused as invalid. Both leave ``load_busy``,
       ``load_pending`` and ``model_valid`` at 0
     - ``test=restart`` for a load waiting behind a pending one, which is
       always decided afterwards
   * - ``CONTROL.enable`` set directly before ``ARM``
     - the core sees the enable first, because the enable passes two
       ``clk`` stages and the load three and its capture. The load is not
       refused for the enable
     - not checked back to back
   * - ``CONTROL`` write in its data phase while a coefficient access is in
       its address phase
     - the access is judged by the value being written. With 0 it is served,
       with 1 it gets ERROR without a wait state
     - ``test=restart`` for 0, not checked for 1
   * - coefficient access while the core's enable falls
     - the core serves it once its enable is 0 and the last pair issued
       before has passed its coefficient capture. With the synchronizers
       resolving at their nominal edges the request always arrives after
       that, so the access is served. A synchronizer that resolves late can
       let the core refuse it with ERROR after the handshake, and the host
       should repeat an access that gets ERROR
     - ``test=restart`` accepts both. The refusal is not reached, and the
       mutants that alter it survive
   * - host coefficient access against a datapath read
     - they do not meet. The host shares port 0 of each SRAM with the read
       for the first instant of a pair, but the core serves the host only
       with its enable at 0 and the model invalid, so no pair can issue
       before the access has ended
     - all runs that write coefficients
   * - delay-buffer write and read of one word at one edge
     - as in the specification, *Ingress and sample count* and *Pair
       issue*. Only an overrun pair can see it, and its data are not defined
     - ``test=restart`` counts the overrun pairs and skips their data
   * - ``CONTROL``, ``ARM`` or coefficient access after ``rst_n`` falls and
       before ``core_in_reset`` is seen
     - taken. The enable is set and then cleared when the reset is seen. An
       armed load is lost, with ``load_busy`` falling and no sticky bit. A
       coefficient access ends as under *Host bus*
     - ``test=reset_sweep`` for ``ARM``, not checked for ``CONTROL``
   * - ``rst_n`` during a load transfer
     - as in the specification, *Resets*. The load leaves no sticky bit, the
       staging registers keep their values, and no load is replayed after
       the reset
     - ``test=reset_sweep``
   * - ``rst_n`` during a coefficient access
     - the access ends as under *Host bus*. A write may or may not have
       reached the SRAM, and the word then reads as the old or the new value
     - ``test=reset_sweep``
   * - ``hresetn`` during a load transfer
     - no load survives. A load that the core decides after its enable has
       fallen is refused, and one decided before is dropped with the model.
       No load is replayed after the reset
     - ``test=reset_sweep``
   * - ``hresetn`` during a coefficient access
     - the bus transfer is cut off. The core completes the SRAM access or
       not, and the word reads as the old or the new value
     - ``test=reset_sweep``
   * - beat in the first ``clk`` cycles after ``rst_n`` rises
     - as under *Resets*
     - ``test=core_reset`` for the first edge
   * - transfer in the first ``hclk`` cycles after ``hresetn`` rises
     - as under *Resets*
     - ``test=fabric_reset`` for a ``CONTROL`` write,
       ``test=fabric_first_read`` for reads of ``OVERRUN_COUNT`` and
       ``STATUS`` whose address phase ends at the third edge
   * - ``CONTROL``, ``ARM`` or coefficient access in the first ``hclk``
       cycles after ``rst_n`` rises
     - ERROR while ``core_in_reset`` is 1, which lasts as under *Resets*
     - ``test=core_reset`` for ``CONTROL``
   * - both resets together
     - both domains start from their reset state, and ``core_reset`` is
       set as under *Resets*
     - ``test=reset_sweep`` and the start of each run, which do not check
       ``core_reset`` after both resets
   * - fabric reset alone after the core has counted clamps or overruns
     - ``clamp`` and ``overrun`` read 0 after the reset and are set only by
       a new event. ``OVERRUN_COUNT`` reads the core's count from the first
       transfer taken. An event that the core counts during the reset or
       within about one ``hclk`` cycle after it sets no bit, although
       ``OVERRUN_COUNT`` includes it
     - ``test=fabric_reset`` (25 overruns and 73 clamps before the reset,
       a clamp after it); ``test=fabric_first_read`` (``OVERRUN_COUNT`` in
       the first transfer taken after resets of 100 and 120 ns, ``STATUS``
       after one of 80 ns)
   * - sticky clear in the same cycle as a new event
     - the event wins and the bit stays set
     - not checked
   * - ``ARM`` while a load is pending and its prefetch runs, or while the
       first pair of a forward jump waits for its samples (since release 1.2)
     - taken with OKAY, and the load waits behind the pending one as in
       release 1.1, with ``load_busy`` at 1 until it is decided. Its
       prefetch starts no earlier than the issue of the first pair of the
       load before it, and it takes effect with no stall when its own
       decision found at least the least lead
     - ``test=jump_queue``
   * - ``rst_n`` while a prefetch is under way (since release 1.2)
     - the pending load and its prefetch are lost with the model, as for
       any core reset. ``STATUS`` shows ``core_reset``, and ``model_valid``
       and ``load_pending`` at 0, and ``CONTROL``, ``ARM`` and coefficient
       accesses get ERROR while ``core_in_reset`` is 1 (*Resets*). The first
       load after the enable is set again takes effect at once on the
       invalid model and refills the window
     - ``test=jump_abort``
   * - ``hresetn`` while a prefetch is under way (since release 1.2)
     - the core enable falls, and the pending load and its prefetch are
       dropped with the model (*Resets*). The first transfer after the reset
       is taken as under *Resets*, and ``model_valid`` and ``load_pending``
       read 0. A new load needs the enable set again, and takes effect at
       once, with a refill
     - ``test=jump_abort``
   * - ``CONTROL.enable`` cleared while a prefetch is under way, also when
       the core sees it one ``clk`` edge after the first pair of the load
       has issued (since release 1.2)
     - the pending load and its prefetch are dropped at the edge at which
       the core sees the enable at 0, with no sticky bit, and
       ``model_valid`` and ``load_pending`` fall as under *Status timing*.
       Pairs issued before that edge leave with the model's data, the
       load's first pair among them where it has issued. The first load
       after the enable is set again takes effect at once, with a refill
     - ``test=jump_abort``
   * - coefficient access while a prefetch is under way (since release 1.2)
     - ``CONTROL.enable`` is then 1, so the access gets ERROR at once, as
       under *Host bus*, and the prefetch and the pending load go on. The
       host's stop and write sequence clears the enable first, which drops
       them as in the row above, and its accesses are then served
     - ``test=jump_abort``

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it adds to the checks of all runs
   * - ``test=workload``
     - one load, the full input rate, the input rate over 1,600 cycles
   * - ``test=rate160``
     - nonzero ``d2``, bursts at 160 Msps, beats on consecutive cycles
   * - ``test=loads``
     - pending, late, invalid and queued loads, ERROR while a load waits,
       NCO settings at ``K``
   * - ``test=behind``
     - a load 1,000 samples behind the write count, the refill after a jump
   * - ``test=core_reset``
     - a core reset in traffic, beats during and after it, responses during
       and right after it, no output until a new load
   * - ``test=fabric_reset``
     - overruns and clamps counted before a fabric reset in traffic,
       transfers right after it, registers and status afterwards, no output
       until a new load, a clamp flagged after the reset
   * - ``test=reset_sweep``
     - random start, resets of minimum length over staging values, load
       transfers and coefficient writes, loads against the issuing pair
   * - ``test=ahb``
     - all responses of the bus, register widths and access kinds, all 512
       coefficient phases, sticky and live bits
   * - ``test=clamp``
     - clamps at both ends of the range of ``d1``
   * - ``test=restart``
     - stop and coefficient write back to back, coefficient rewrite, a load
       at the wrap of the output count, loads dropped by the enable,
       overruns and their count

The jump runs form a second bench of the same top, since the sign-off takes
at most twelve runs a bench. Each checks the data and the latency as every
run does (*Samples in and out*), and also holds every pair to the steady
schedule: each pair leaves at the latency or one cycle after the pair
before it, and only the first pair of a refill may leave later.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it adds to the checks of all runs
   * - ``test=jump_full``
     - backward jumps at the full input rate, ``d1`` = 1.0, at the least
       lead, and forward jumps queued behind backward ones that take the
       pairs back to within a few samples of the input, so that pair
       ``K``'s last word is written about when the load is applied. It must
       fail on release 1.1's RTL (``make jump-on-release-1.1``)
   * - ``test=jump_series``
     - several hundred loads at the full input rate that alternate backward
       and forward jumps, with no overrun and no change of latency
   * - ``test=jump_lead``
     - a continuing load and a jump, each armed about 85,000 cycles ahead,
       and at leads of 200 and 400 us
   * - ``test=jump_phase``
     - a continuing load at the full input rate with ``x_K`` in each of the
       four sample phases of a beat
   * - ``test=jump_400``
     - pairs ``K - 4`` to ``K + 8`` of a backward jump of 400 samples
   * - ``test=jump_queue``
     - a second load queued behind a forward jump past the write count, and
       a continuing load with a four-cycle ingress gap at ``K``
   * - ``test=jump_catchup``
     - ``d1`` = 1.45 at 160 Msps, and a second backward jump at the least
       lead while the evaluator catches up; then the worst case of the least
       lead: a jump to ``d1`` = 1.49 that refills, and a load queued behind
       it and decided at exactly 80 instants, whose seven-word window is
       prefetched during the catch-up
   * - ``test=jump_short``
     - a jump decided at 78 instants, the nearest lead below the least one,
       which refills and stalls, and one decided at exactly 80
   * - ``test=jump_abort``
     - a core reset, a fabric reset, the enable at 0 (also one edge after
       the first pair of the load issues) and a coefficient access while a
       prefetch is under way, and the first access after each
   * - ``test=jump_overrun``
     - a jump whose window is overwritten before ``K``, issued in overrun

The host bench is a top of its own, with no sample traffic. It resets both
domains as the testbench does and then makes the coefficient accesses
described under *Host bus*. It takes ``+period_ns`` as the testbench does
and expects 10 cycles at 11.764 ns and 9 at 9.95 ns. At any other period
the counts must be given as ``+expect_write=N`` and ``+expect_read=N``, or
the run fails. ``+hclk_offset_ns`` moves the first ``hclk`` edge from its
usual 7.301 ns. The run reports ``FIGURE host_write_cycles`` and ``FIGURE
host_read_cycles`` and ends in ``BENCH PASS`` or ``BENCH FAIL``.
