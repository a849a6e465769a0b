ECO 1: quarter refresh rate on the release 1.0 layout
=====================================================

This run makes release 1.1: ``CONTROL.hot_rate`` and ``ID`` version 2 as a functional ECO on the
release 1.0 database after its timing ECO stage (``build/flow/11_eco.odb``), as planned in
``doc/eco_hot_rate.rst``. The targets of ``signoff/dre_top_eco1.toml`` were committed with the plan
(``8d3232b``) before the first ECO run. ``make eco1-finish`` runs, in order: the patched copy
(``eco1-source``), ``eco/hot_rate.tcl`` on the release database (``eco1-change``, 5 s), the release's
timing ECO stage (``eco1-eco``, 52 s) and its finish stage (``eco1-finish``, fill and GDS, 150 s),
each on 8 threads.

Netlist change
--------------

.. image:: 010_eco_cells.png
   :width: 480

The picture shows the 35 new cells (highlighted) among the placed cells west of the die's middle.
The register cells sit beside ``u_regs.control[1]`` and ``u_sync_hot``; the rate selects sit beside
the shared interval logic, between the two channels' refresh units; the address decode sits near
the APB pins on the west edge.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Nets
   * - ``u_regs.control[2]``, its level and load multiplexer, on ``control[1]``'s clock gate,
       write enable and reset-qualified write data bit 2
     - ``u_regs.control[2]$_DFFE_PP_``, ``u_regs.hot_rate_level``, ``u_regs.hot_rate_load``
     - ``u_regs.hot_rate_n``, ``u_regs.hot_rate``, ``u_regs.hot_rate_next``
   * - read-back of bit 2 (read turn, ``CONTROL`` decode, reset)
     - ``u_regs.hot_rate_read_select``, ``u_regs.read_data2_merge``
     - ``u_regs.control_read_hot_rate``, ``u_regs.read_data2_hot_rate``
   * - address 0 decode, two hold buffers, ``ID`` bits 4 and 5
     - ``u_regs.address_high_or``, ``u_regs.address_middle_or``, ``u_regs.id_decode_or``,
       ``u_regs.id_decode_hold1``, ``u_regs.id_decode_hold2``, ``u_regs.id_select_inv``,
       ``u_regs.read_data4_clear``, ``u_regs.read_data5_set``
     - ``u_regs.address_high_set``, ``u_regs.address_middle_set``, ``u_regs.id_decode``,
       ``u_regs.id_decode_delay``, ``u_regs.id_miss``, ``u_regs.id_select``,
       ``u_regs.read_data4_version``, ``u_regs.read_data5_version``
   * - fourth bit of ``u_sync_hot``
     - ``u_sync_hot.stage[3]$_DFF_P_``, ``u_sync_hot.stage3_level``, ``u_sync_hot.q[3]$_DFF_P_``
     - ``u_sync_hot.stage3_n``, ``u_sync_hot.stage3``, ``u_regs.u_core.hot_rate_view_n``
   * - quarter select, both polarities
     - ``refresh_quarter_nor``, ``refresh_quarter_or``
     - ``refresh_quarter``, ``refresh_quarter_n``
   * - rate select of each ``T_REFI`` bit
     - ``refresh_rate_select_0`` to ``_15``, ``refresh_rate_select_n_15``
     - ``refresh_interval_n_0`` to ``_15``, ``refresh_interval_15``

No release cell was removed, resized or moved. The release nets that changed are the outputs of
the 16 ``T_REFI`` shadow flops (``_0274_`` to ``_0289_``, each now read by the rate selects in place
of the interval logic) and the inverter output ``_0971_`` that lost ``u_ch0.u_refresh._0983_/B1``;
``hot``'s flop output ``_0761_``; the control and read nets that gained a load (write enable and its
complement ``u_regs._1491_`` and ``_1493_``, write data ``_0859_``, ``CONTROL`` decode ``_0768_``,
read turn ``_1020_``, reset level ``net3847``, the ten address bits after their input buffers); the
old inputs of read data bits 2, 4 and 5 (``_1103_``, ``_1153_``, ``_1175_``); the scan links
``u_regs._0647_`` and ``u_regs.u_core._0430_`` and the scan enables ``net2295`` and ``net2343``; and
three clock leaves, ``clknet_leaf_21__0797_`` (pclk behind the ``CONTROL`` gate) and two clk_core
leaves. The script listed 79 nets to route (44 of them new). The sign-off counts 89 rerouted nets,
the difference being neighbours that the detailed router took up.

Scan chains: ``control[2]`` sits after ``control[1]`` in chain 4 (784 to 785 flops), and
``stage[3]`` and ``q[3]`` after ``u_sync_hot.q[2]`` in chain 3 (902 to 904), on their neighbours'
clock leaves and scan enables.

How it got there
----------------

#. The first version tapped the address decode right after the input buffers. In shift mode, where
   the tester can change the address at the scan clock's edge, that made a short path to
   ``apb_prdata[4]``: hold -10.3 ps at SS and -2.3 ps at FF. The release's timing ECO stage then
   repaired it as it repairs any miss, with its margin over both modes, and inserted 250 buffers and
   moved 3 cells, far beyond the targets. That database was not taken. Two buffers on the decode
   (``id_decode_hold1``, ``id_decode_hold2``) gave it +29.9 ps at SS and +18.1 ps at FF, and the
   timing ECO stage found nothing to repair.
#. New cells and nets of one name (``refresh_interval_15``) stopped the sign-off's netlist reader,
   which takes them as a clash. Cells are now named by their gate's role and nets by their signal,
   and the script refuses a cell that has a net's name.
#. An inverter at the top level for ``T_REFI`` bit 15 counted as a buffer of unknown origin in the
   hold-buffer check. Bit 15 now has a gate of its own for each polarity (NOR2 and OR2).

Equivalence
-----------

The equivalence checker proves the ECO netlist (``build/eco1/flow/final/dre_top.v``) equal to the patched RTL
(``make eco1-equivalence``, 18 s), and the same netlist not equal to the release 1.0 RTL (first
difference at ``apb_prdata[2]``). The sign-off's ``equiv`` (against the patched RTL's synthesized
netlist) and ``rtl`` checks pass.

Timing before and after
-----------------------

Worst path of each mode over every path group, on each database's own extraction (``make
eco1-paths``); the rows marked "new" are the worst paths through the ECO's cells.

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Release 1.0 (slack, group, path)
     - ECO 1
   * - func setup SS
     - +168.9 ps, clk_core, ``u_unpack.g_channel[0].last_record[25]`` to ``last_record[39]``
     - +168.9 ps, same path
   * - func hold SS
     - +26.4 ps, clk_core, ``dfi1_rddata_w0[19]`` to ``u_ch1.u_compare.read_word[19]``
     - +26.4 ps, same path
   * - func hold FF
     - +16.4 ps, pclk, ``u_regs.pattern_channel`` to ``u_regs.pattern_lo[0]/SI``
     - +16.4 ps, same path
   * - shift setup SS
     - +509.3 ps, path_delay, ``core_rst_n`` to ``u_rst_core_at_p.stage``
     - +509.3 ps, same path
   * - shift hold SS
     - +20.4 ps, scan_clk, ``dfi1_rddata_w0[19]`` to ``u_ch1.u_compare.read_word[19]``
     - +20.4 ps, same path
   * - shift hold FF
     - +16.3 ps, scan_clk, ``scan_in[7]`` to ``u_ch0.dfi_address_p0[4]/SI``
     - +16.4 ps, same path
   * - new: func setup SS
     -
     - +357.7 ps, ``u_regs.u_core.hot`` to ``u_ch1.u_refresh.due``
   * - new: func hold SS / FF
     -
     - +68.2 / +22.4 ps, ``u_sync_hot.stage[3]`` to ``u_sync_hot.q[3]/SI``
   * - new: shift hold SS / FF
     -
     - +29.9 / +18.1 ps, ``apb_paddr[2]`` to ``u_regs.apb_prdata[4]``

The clock arrivals at the port registers, the latest sinks and both ``q_read`` offsets (-102.3 and
-100.9 ps at SS, -61.2 and -61.0 ps at FF) are those of release 1.0; only the pclk port registers
grew by one (``doc/integration.rst``).
