4266 grade: macro clock leaves from the band trees
==================================================

The tree stage now takes the leaf of each clk_core macro pin from the north and south trees only,
never from the DFI tap's tree (``flow/cts.tcl``, commit ``89498b4`` without the tap allowance of
run 015). A macro is no port register, and the DFI tap is there to hold the port registers
together. Channel 0's pattern SRAM now hangs on a BUFx6f (SLVT) of the north tree, 8.5 um from its
leaf. The release's trees are unchanged by the rule, since no release macro had taken a DFI leaf.
The run was rebuilt for this record and gave the same slacks.

.. code-block:: text

   013    func  setup SS    108.5 ps  clk_core      u_ch0.u_pattern.dfi_wrdata_en -> dfi0_wrdata_en_p1
   014    func  setup SS     25.7 ps  clk_core      u_regs.u_core.counter[289] -> u_regs.u_core.counter[319]
   013    func  hold  FF     17.7 ps  clk_core      u_ch1.u_queue.head_valid -> u_ch1.u_queue.head[37]/SI
   014    func  hold  FF     16.6 ps  clk_core      scan_in[13] -> u_ch0.u_pattern.expected_words[23][42]/SI
   013    shift setup SS    500.2 ps  path_delay    core_rst_n -> u_rst_core_at_p.stage
   014    shift setup SS    507.3 ps  path_delay    core_rst_n -> u_rst_core_at_p.stage
   013    shift hold  FF     15.4 ps  scan_clk      scan_in[11] -> u_ch0.u_pattern.expected_words[21][14]/SI
   014    shift hold  FF     12.5 ps  scan_clk      scan_in[13] -> u_ch0.u_pattern.expected_words[23][42]/SI

The insertion fell from 346.1 to 303.1 ps, and every own check passed: SLVT 2.85%, skew 56.1 ps,
``q_read`` -104.3 and -98.9 ps, hold buffers 4.85%, scan shift through all 16 chains. The worst
setup path moved to the status counters of ``u_regs.u_core`` (+25.7 ps), a 32-bit increment that
timing repair left with little margin; it is a single path and met. Setup of the DFI outputs is no
longer the worst, because the SRAM's clock no longer lands late.

The DFI registers still lay 47.7 ps before the mean of all clk_core registers at SS (214.4 ps
against 262.1 ps), over the sign-off's bar of 46.9 ps. Run 015 takes that up.
