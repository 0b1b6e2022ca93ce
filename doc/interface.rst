Punata-RDT interface
====================

This note gives what is seen at the ports and registers of ``rdt``, fully
enough to verify the block from. The arithmetic, the delay model and the
pipeline are defined in *Punata-RDT specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 85 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 80 ns
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low, at least 80 ns
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a beat is present; at most every other cycle
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - four samples, sample 0 (oldest) in bits 7:0
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - one beat, one pair of output instants
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - ``{Q1, I1, Q0, I0}``, instant 0 the earlier; holds while
       ``out_valid`` is 0
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - both
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - both
     - chains 0 to 6 on ``clk``, chain 7 on ``hclk``

Ingress and egress
------------------

``in_valid`` and ``in_data`` are sampled at every rising edge of ``clk``.
There is no backpressure. Beats are dropped while the core is in reset. The
samples of the accepted beats, counted from the core reset, form the input
stream ``s[0], s[1], ...`` that the positions refer to, modulo 2\ :sup:`16`.

``out_valid`` is high for one cycle for each issued pair. It is 0 during and
after a core reset until a load has taken effect and the first pair's
samples have arrived. The beat for a pair whose last sample arrived at edge
``e`` is launched at edge ``e + 11`` whenever the evaluator is not catching
up after a jump. Pairs leave in order of output instant, with no gap in the
output count between two beats except across a load that takes effect on an
invalid model.

Host register map
-----------------

Word accesses only. Reset values are 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x00
     - ``CONTROL``
     - RW
     - 0: ``enable``
   * - 0x04
     - ``STATUS``
     - RW1C, RO
     - see below
   * - 0x08
     - ``OVERRUN_COUNT``
     - RO
     - 15:0 pairs issued with an overrun, since the core reset, wrapping
   * - 0x0C
     - ``CONFIG``
     - RO
     - 7:0 ``TAPS``, 11:8 ``COEF_MACROS``
   * - 0x10, 0x14
     - ``X_LO``, ``X_HI``
     - RW
     - ``x[31:0]``, ``x[47:32]`` in bits 15:0
   * - 0x18, 0x1C
     - ``D1_LO``, ``D1_HI``
     - RW
     - ``d1[31:0]``, ``d1[47:32]``
   * - 0x20, 0x24
     - ``D2_LO``, ``D2_HI``
     - RW
     - ``d2[31:0]``, ``d2[47:32]``
   * - 0x28, 0x2C
     - ``K_LO``, ``K_HI``
     - RW
     - ``K[31:0]``, ``K[47:32]``
   * - 0x30
     - ``NCO_FREQ``
     - RW
     - 31:0
   * - 0x34
     - ``NCO_PHASE``
     - RW
     - 31:0
   * - 0x38
     - ``ARM``
     - WO
     - any write arms the staged load; reads 0
   * - 0x4000 to 0x7FFF
     - coefficient window
     - RW, waits
     - phase ``haddr[13:5]``, macro ``haddr[4:2]``; bits beyond
       12 x ``TAPS`` in the last macro read 0

Unused bits read 0 and ignore writes. Other offsets from 0x00 to 0xFF read 0
and ignore writes with an OKAY response. Addresses from 0x0100 to 0x3FFF and
from 0x8000 to 0xFFFF get ERROR.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - kind
     - set by
   * - 0
     - ``late``
     - sticky
     - a load refused because ``K`` had passed
   * - 1
     - ``invalid``
     - sticky
     - a load refused because the core was not enabled, ``d1`` lay outside
       [1.0, 1.5) or ``K`` was odd
   * - 2
     - ``clamp``
     - sticky
     - a pair whose ``d1 + 2 d2`` left [1.0, 1.5), so that the step was held
   * - 3
     - ``overrun``
     - sticky
     - a pair issued more than 2,040 samples behind the write count
   * - 4
     - ``core_reset``
     - sticky
     - the core domain was seen in reset
   * - 8
     - ``load_busy``
     - live
     - a load is armed and not yet accepted or refused by the core
   * - 9
     - ``load_pending``
     - live
     - the core holds a pending load
   * - 10
     - ``model_valid``
     - live
     - the core has a valid delay model
   * - 11
     - ``core_enable``
     - live
     - the core's copy of ``CONTROL.enable``
   * - 12
     - ``core_in_reset``
     - live
     - the core domain is in reset, as seen on ``hclk``

A sticky bit is cleared by writing 1 to it. The live bits from the core pass
a two-stage synchronizer and lag by up to three ``hclk`` cycles.

Responses
~~~~~~~~~

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are 1 (NONSEQ or SEQ). IDLE and BUSY get a zero-wait OKAY. ERROR takes two
cycles, the first with ``ahb_hreadyout`` 0, as AHB-Lite requires. A transfer
that gets ERROR changes nothing. ``ahb_hrdata`` carries the read data in the
cycle that completes a read, and is 0 in every other cycle.

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not 0
     - ERROR
   * - register read
     - OKAY, no wait state
   * - ``CONTROL`` write while ``core_in_reset``
     - ERROR
   * - staging write (0x10 to 0x34) or ``ARM`` while ``load_busy``
     - ERROR
   * - ``ARM`` while ``core_in_reset``
     - ERROR
   * - other register write
     - OKAY, no wait state
   * - coefficient access while ``CONTROL.enable`` is 1 or ``core_in_reset``
     - ERROR, no wait
   * - coefficient access to macro ``COEF_MACROS`` or above
     - ERROR, no wait
   * - coefficient access that reaches a core whose datapath has not
       stopped
     - ERROR, after the handshake
   * - other coefficient access
     - OKAY after the handshake, within 16 ``hclk`` cycles

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - buffer write and read of one word at one edge
     - never happens: the window reads a word only from the edge after it
       was written, and during an overrun it skips the word being written
       (a pair that would use it is an overrun pair)
   * - host coefficient access against the datapath
     - served through port 0 only while the datapath is stopped
       (``CONTROL.enable`` 0 in the core and no coefficient read in flight);
       otherwise ERROR, so a datapath read and a host access never meet.
       Pairs already past their coefficient read finish normally
   * - ``CONTROL.enable`` written, then ``ARM``
     - the enable passes two stages and the load three, so the core always
       sees the new enable before the load
   * - a load armed while another is pending in the core
     - the second waits in the handshake (``load_busy``) until the first
       has taken effect, and is then checked against the new output count
   * - a load taking effect at the pair with first instant ``K``
     - that pair uses the new model; the order with respect to a second
       armed load is as above
   * - ``CONTROL.enable`` cleared while a load is pending
     - the pending load is dropped, the model becomes invalid; a load still
       in the handshake is then refused (``invalid``)
   * - sticky status clear in the same ``hclk`` cycle as a new event
     - the event wins and the bit stays set
   * - ``rst_n`` during a load transfer
     - the load is lost; ``core_reset`` is set, ``load_busy`` clears, and
       the staging registers keep their values
   * - ``rst_n`` during a coefficient access
     - the access ends with ERROR at once; a write may or may not have
       reached the SRAM
   * - ``hresetn`` during a load or coefficient transfer
     - the fabric side is reset, the core drops any load that has not been
       accepted yet and finishes or abandons the access; no load is replayed
       after the reset
   * - both resets together
     - both domains start from their reset state
   * - an access in the first cycle after a reset ends
     - accepted as in normal operation once the own domain's synchronizer
       has released it; before that ``ahb_hreadyout`` is 1 and transfers are
       ignored (fabric), beats are dropped (core)

Latency and throughput
----------------------

The block takes beats at up to one every other cycle (2 samples a cycle,
170 Msps) and gives up to one pair a cycle (2 instants a cycle). With ``d1``
in [1.0, 1.5) the output rate is the input rate divided by the mean ``d1``.
The latency from the arrival of a pair's last sample to its egress beat is
11 cycles in steady state.
