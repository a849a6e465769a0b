4266 grade: first whole sign-off
================================

The sign-off command ran on run 015's layout (``signoff run signoff/dre_top_4266.toml -j 8``,
flow of commit ``89498b4``), with the bench at the grade's period of 0.9375 ns, which the grade's
copy of ``design.json`` gives. Every layout, timing and power check passed. An earlier check of
the bench alone, before that copy gave the period, had run it at 1.25 ns and passed; the
sign-off passes ``design.json``'s clk_core period to every run as ``+period_ns``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   FAIL  bench        13 of 18 items passed
   FAIL  gatesim      14 of 24 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   ERROR record       runs/signoff.csv has no row for dre_top-4266
   figures: bench_dfi_mbytes_per_s=17066 bench_ca_cmds_per_kcycle=2000 synth_cells=51231
            die_area_um2=21947 power_mw=65.261 period_ns=0.9375 setup_slack_ns=0.07386
            hold_slack_ns=0.008943 ir_drop_pct=1.514

.. code-block:: text

   func  setup SS    73.9 ps  clk_core    u_ch1.u_sched.gap_elapsed[0] -> u_ch1.u_sched.gap_ok
   func  hold  FF    13.3 ps  clk_core    scan_in[13] -> u_ch0.u_pattern.expected_words[23][42]/SI
   shift setup SS   501.7 ps  path_delay  core_rst_n -> u_rst_core_at_p.stage
   shift hold  FF     8.9 ps  scan_clk    scan_in[13] -> u_ch0.u_pattern.expected_words[23][42]/SI
   port_skew/func/SS/clk_core  12.3 ps (at most 46.9), u_ch0.u_pattern.dfi_wrdata[40] at 249.3, mean 261.6
   port_skew/func/FF/clk_core  26.6 ps (at most 46.9)

The worst setup path is now in the issue loop (the gap counter into ``gap_ok``), with +73.9 ps;
the sign-off's extraction gave 12 ps more than the flow's on the worst path. The worst hold is a
scan link into a pattern register from its chain's input, +8.9 ps at FF in shift mode.

The five runs that fail do so on faults of the locked bench and model at the new clock ratio
(review row G11, ``doc/testbench.rst``): the register-file models' ``$time`` comparison in
``refresh``, ``turnaround`` and ``packet_reset``, the model's Start in ``reset_apb``, and the
checker's refresh minimum in ``restart``. The same five fail in each gate-level netlist, and
coverage and mutants stop at the failing ``reset_apb`` before they measure anything. These items
stand open in ``signoff/pending``; the diagnostic copy with the faults mended passes all twelve
runs.

Power on the workload at 1066.67 MHz is 65.3 mW at SS (release 1.1: 54.4 mW), of which 46.8 mW is
the macros' assumed power scaled to the clock, 6.0 mW the clock network and 1.26 mW leakage. IR
drop is 1.51% on the worse rail (release 1.1: 1.34%).

With the pending rows in place, the command run again with ``--record`` on the same layout wrote
the grade's rows of ``runs/signoff.csv`` with the same figures and gave:

.. code-block:: text

   SIGNOFF OPEN dre_top-4266 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
   not applicable: antenna, rebuilt, levels, faults, record
