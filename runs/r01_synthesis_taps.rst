R01: first synthesis and the choice of TAPS
===========================================

The first synthesis of the whole RTL ran at the plan's 16 taps, at the slow
corner (ss, 1.60 V, 100 C) with the specification's constraints. We then
synthesized the same RTL at 14, 18 and 20 taps, changing only the top's
``TAPS`` parameter, to find the value nearest the planned 37,000 cells.

.. list-table::
   :header-rows: 1

   * - TAPS
     - coefficient macros
     - cells
     - area (um2, with SRAMs)
     - worst slack before repair (ns)
   * - 14
     - 6
     - 26,749
     - 2,243,882
     - -3.10
   * - 16
     - 6
     - 27,995
     - 2,258,255
     - -2.05
   * - 18
     - 7
     - 29,098
     - 2,557,171
     - -3.36
   * - 20
     - 8
     - 30,427
     - 2,855,354
     - -3.69

The slacks are synthesis's own estimate with ideal clocks and wires by
fan-out, before any repair.

Decision
--------

We set ``TAPS`` to 20, the largest accepted value and the one nearest
37,000 cells. The block then has eight coefficient macros and nine SRAMs in
all, against the seven of the plan. The design is still 18% below the
planned cell count at 20 taps. Units synthesized alone give the cause: the
interpolator, with radix-4 Booth rows summed in one carry-save tree per
filter, takes 11,139 cells at 20 taps, and the frequency shifter with its
sine table 7,565, so the datapath is smaller than the plan's estimate.
Nothing was added to reach the planned size.

The specification's limit file states 74,000 planned cells, twice the
requirement's 37,000. The sign-off's size check passes against it at any of
these counts. We keep the row ``cells_planned`` in ``signoff/pending`` until
the limit is corrected.

The build with 20 taps synthesized to 30,254 cells in the flow (``make
synth``, commit d6a47be), the figure that the sign-off's size check read
(30,244 logic cells).
