Release 1.9: the derivative's DFI tap, and all three configurations signed off
================================================================================

Run 028 left two items of release 1.8 open: the north-edge derivative failed the sign-off's clocks
check, and the 3200 grade's whole sign-off had not run on its final layout. This run finds the
derivative's cause, lays the derivative out again with one settings change, and runs the whole
sign-off of each configuration once, with ``--record``, one at a time, in the project's build
folder. The source of every configuration is that of release 1.8 (commit ``7590bab``).

The derivative's clocks check
-----------------------------

The check's report gives the port register furthest from the mean clock arrival of all clk_core
registers (its ``clock_arrival`` figure), at each corner. In run 028 that mean was 252.4 ps at SS, and 37 of the 328 port
registers lay more than 46.9 ps after it. Arrivals on the routed layout, read tap by tap on the
flow's extraction at SS (the SS files of ``build/north/flow/final``):

.. code-block:: text

   run 028       tap   registers   mean     min      max   (ps)
                 dfi        300   278.5    265.2    301.2
                 east      5417   255.1    247.4    262.6
                 west      6229   248.7    244.5    257.5
                 all clk_core registers: mean 252.3

So the whole DFI tree came 26 ps late, not one stray register: ``u_regs.u_core.init_held[0]``, named
by the check, is the register that ``dfi0_init_complete`` reaches first, and it hangs on the DFI tap. The
tree stage balances its three taps on its own estimate, with the grade's routing allowance of 25
ps on the band taps (``tap_route_allowance``). That allowance comes from the 4266 grade, where the
band trees grew 30 to 35 ps more than the DFI tree between the balance loop and the end of the
stage (run 015). In the derivative the DFI registers spread along the whole 181 um north edge and
down to the pattern SRAMs, and their tree's long wires grew more than the band trees did:

.. code-block:: text

   run 028, SS               balance loop, last round   routed   growth
   dfi tap                   259.2                      278.5    +19.3 ps
   east tap (less 25 ps)     243.5                      255.1    +11.6 ps
   west tap (less 25 ps)     236.6                      248.7    +12.1 ps

With 25 ps counted on the band taps the loop put four delay buffers ahead of the DFI tap; the
growth calls for an allowance of about 7.5 ps on the DFI tap and none on the band taps. In the
4266 grade the three trees grow alike from the tree stage's report to the routed layout (-12.6,
-14.2 and -13.3 ps in run 028), and its allowance stays. The derivative now gives its own
(``north/settings.tcl``, Clock tree):

.. code-block:: text

   set tap_route_allowance {dfi 8 west 0 east 0}

The loop then stopped after two delay buffers (``CTS balance round 2: dfi 238.1 east 243.5 west
236.6``), and the routed arrivals came out as the growth figures predicted (DFI mean 249.5 ps
predicted, 247.4 ps measured):

.. code-block:: text

   run 029       tap   registers   mean     min      max   (ps)
                 dfi        300   247.4    234.3    270.2
                 east      5417   254.7    247.3    262.1
                 west      6229   249.9    245.4    259.1
                 all clk_core registers: mean 252.0

Only the derivative's settings changed, so the two grades' layouts are those of run 028. The
derivative's stages before the tree ran again and gave run 028's figures (utilization 53.11% at the
floorplan; 46 spare groups, 1,104 cells).

.. list-table::
   :header-rows: 1

   * - Figure (flow, north-edge derivative)
     - run 028
     - run 029
   * - ECO stage, func setup SS and hold FF before repair
     - +66.6 ps (clk_core), +16.3 ps
     - +31.6 ps (clk_core), +12.2 ps
   * - ECO stage, repair
     - nothing to repair
     - nothing to repair
   * - shift setup SS, hold FF
     - +399.9 ps, +16.3 ps
     - +410.4 ps, +12.2 ps
   * - DFI port registers at SS, FF (``make north-latency``)
     - not measured
     - 234.3 / 247.4 / 270.2 ps; 136.0 / 150.0 / 172.3 ps
   * - clk_core insertion, skew (own check)
     - 323.7 ps, 56.7 ps
     - 294.5 ps, 36.0 ps

With the DFI registers earlier, their output hold at FF is the margin to watch (design review,
N2). ``make north-port-hold``, on the flow's extraction at FF:

.. code-block:: text

   FIGURE hold dfi0 output    ports   86  worst    45.7 ps at dfi0_wrdata_p1[10]  median    57.7 ps
   FIGURE hold dfi0 input     ports   67  worst    29.1 ps at dfi0_rddata_w1[27]  median    32.9 ps
   FIGURE hold dfi1 output    ports   86  worst    48.9 ps at dfi1_rddata_en_p1  median    87.4 ps
   FIGURE hold dfi1 input     ports   67  worst    26.3 ps at dfi1_rddata_w0[0]  median    31.2 ps
   FIGURE port registers 300, arrival against the mean of 11952 clk_core registers (158.8 ps): min -22.7 mean -8.7 max +13.6 ps

The func setup margin fell from +66.6 to +31.6 ps: the DFI registers now clock 31 ps earlier, and
the worst path at sign-off is a counter of ``u_regs.u_core`` (+34.1 ps).

.. image:: 029_north_routed.png
   :width: 300

The derivative's routed block (``make north-picture``): macros, clock nets and the keep-out. The
two grades' pictures are run 028's.

The 4266 grade's layout
-----------------------

The 4266 grade's layout of run 028 was built with 14 threads, and the stage stamps hold the thread
count, so ``make`` with its default of 8 threads built it once more, from the floorplan on. The
ECO stage gave the same figures as in run 028 (-52.0 ps on two ``path_delay`` endpoints before
repair; 12 cells resized, 236 buffers, 2 moved; +14.3 ps and +20.0 ps after), and so did every own
check. The grade's sign-off below is that of the 8-thread build, and its figures equal run 028's.

Own checks
----------

.. code-block:: text

   make north-equivalence-final north-own-checks      (north-edge derivative)
   Verdict: EQUIVALENT; SLVT 3.05%, clk_core insertion 294.5 ps, skew 36.0 / 3.9 / 7.3 ps,
   q_read -98.7 / -105.0 ps, hold buffers 5.31%, utilization 53.11%, 16 chains shifted
   (12,908 flops), four-state 0 unknown samples, spares 46 groups, 1,104 cells, reach 27.39 um

   make g4266-equivalence-final g4266-own-checks      (4266 grade; as run 028)
   Verdict: EQUIVALENT; SLVT 3.03%, clk_core insertion 285.6 ps, skew 14.7 / 4.8 / 6.7 ps,
   q_read -99.6 / -99.5 ps, hold buffers 5.37%, utilization 53.11%, spares reach 26.97 um

The 3200 grade's own checks are run 028's, on the same layout.

Sign-off
--------

.. code-block:: text

   signoff run signoff/dre_top.toml -j 8 --record
   SIGNOFF PASS dre_top: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup/func/SS   +62.7 ps   m_axis_tready -> u_mismatch.u_rf.u_macro/ren_in
     hold/func/FF    +13.8 ps;  hold/shift/FF +10.6 ps   scan_in[8] -> u_ch0.u_banks.g_bank[3].wrp[3]/SI
     port_skew/func/SS/clk_core 28.5 ps (at most 62.5)
     ir VDD 1.13 %, VSS 1.34 %; power 54.49 mW; coverage 99.8 / 99.2 %; mutants 28 of 30, 18 of 20

   make g4266-signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS dre_top-4266: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup/func/SS   +13.5 ps   scan_in[1] -> u_ingest.first_flags[8]/SI
     hold/func/FF    +20.0 ps;  hold/shift/FF +14.9 ps   dfi1_rddata_w0[26] -> u_ch1.u_compare.read_word[26]
     port_skew/func/SS/clk_core 8.6 ps (at most 46.9)
     ir VDD 1.27 %, VSS 1.51 %; power 65.61 mW; coverage 99.8 / 99.2 %; mutants 28 of 30, 18 of 20

   make north-signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS dre_top-4266-north: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup/func/SS   +34.1 ps   u_regs.u_core.counter[128] -> u_regs.u_core.counter[159]
     hold/func/FF    +12.2 ps;  hold/shift/FF +12.2 ps   u_ch1.u_sched.init_seen -> u_regs.u_core.u_sync_hot.stage[3]/SI
     port_skew/func/SS/clk_core 18.2 ps (at most 46.9), u_regs.u_core.init_held[0] at 270.2, mean 252.0
     ir VDD 0.97 %, VSS 1.28 %; power 65.53 mW; coverage 99.8 / 99.2 %; mutants 28 of 30, 18 of 20

Each configuration then ran once more under the release bars, each with an ``--out`` folder of its
own, in the same build folder on the files of commit ``e93bd82`` (the same layouts):

.. code-block:: text

   signoff run signoff/dre_top.toml -j 8 --release --out build/signoff_release/dre_top
   SIGNOFF PASS dre_top: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/dre_top_4266.toml -j 8 --release --out build/signoff_release/dre_top_4266
   SIGNOFF PASS dre_top-4266: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/dre_top_4266_north.toml -j 8 --release --out build/signoff_release/dre_top_4266_north
   SIGNOFF PASS dre_top-4266-north: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The surviving mutants are those of run 028 on every configuration: 2, 16, 90 and 93. The records
in ``runs/signoff.csv`` are those of these three runs.

Hand-off views
--------------

``make g4266-compare-views`` and ``make north-compare-views`` wrote the 4266 grade's and the
derivative's views again: each passes its abstract and constraint checks, and each Liberty view lies
within 0.4 ps of flat timing on its 18 arcs. ``make north-compare-pins`` passes (649 pins agree in
name, direction and use) and fails its damaged copy on the three damaged pins. The 3200 grade's
views are run 028's (within 0.2 ps).

Not run or not closed
---------------------

- The allowance is derived from one routed layout of the derivative, and the balance moves in delay
  buffers of about 15 ps, so another placement may land a DFI mean some ps off; the check's margin
  in this run is 28.7 ps.
- No whole sign-off ran on a clean clone. A clean clone of ``e93bd82`` passed CI with an empty
  ``HOME`` (17 passed, 0 failed, 35.9 min).
