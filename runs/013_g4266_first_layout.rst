4266 grade: first layout
========================

The placed design of run 012 went on through the release flow to GDS (``make g4266-finish``,
commit ``4cc001e``, 8 threads, 7 minutes): the clock tree with the ``q_read`` offset of -100 ps,
timing repair at SS and hold repair at FF, global and detailed routing, the timing ECO stage and
the finish. The figures are from the flow's own extraction; the run was rebuilt from that commit
for this record and gave the same slacks.

.. code-block:: text

   013    func  setup SS    108.5 ps  clk_core      u_ch0.u_pattern.dfi_wrdata_en -> dfi0_wrdata_en_p1
   013    func  hold  FF     17.7 ps  clk_core      u_ch1.u_queue.head_valid -> u_ch1.u_queue.head[37]/SI
   013    shift setup SS    500.2 ps  path_delay    core_rst_n -> u_rst_core_at_p.stage
   013    shift hold  FF     15.4 ps  scan_clk      scan_in[11] -> u_ch0.u_pattern.expected_words[21][14]/SI
   ECO: nothing to repair

Timing met in both modes at once, with 3.80% SLVT cells (2,355 of 62,024). Two clock targets did
not:

- The own clock check read 346.1 ps of insertion at ``u_ch0.u_pattern.u_sram.u_macro/clk``,
  against 350 ps, and 55.4 ps of skew. The tree stage hangs each macro clock pin on a buffer of the
  same cell as its nearest leaf. The DFI registers of channel 0's write data lie next to its pattern
  SRAM in this placement, so the nearest leaf was a BUFx2 (RVT) on the DFI tap's own net, and the
  SRAM clock came 83 ps after the mean.
- The DFI registers spread from 216.4 to 247.8 ps at SS, and the mean of all clk_core registers was
  263.2 ps: the earliest lay 46.8 ps before it (47.6 ps at FF), at the sign-off's bar of 46.9 ps
  (review row G6). The tap balance had left the DFI tap 10 ps early on its estimate, and the
  report of the same stage showed it 31 ps early.

The fix of the first is in run 014, of the second in run 015.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (1,250 ps, run 011)
     - Run 013 (937.5 ps)
   * - func setup, SS
     - +168.9 ps
     - +108.5 ps
   * - func hold, FF
     - +16.4 ps
     - +17.7 ps
   * - shift hold, FF
     - +16.4 ps
     - +15.4 ps
   * - clk_core insertion, latest sink
     - 305.4 ps
     - 346.1 ps
   * - clk_core skew
     - 36.6 ps
     - 55.4 ps
   * - SLVT share
     - 2.16%
     - 3.80%

The layout picture of this run was not kept; run 015's stands for the grade.
