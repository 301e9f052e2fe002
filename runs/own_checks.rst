Own checks seen to fail
=======================

Each check below was run once on a bad input and failed. The inputs were made in build folders and are not kept.

A check deep inside a long script ran in a cut-down copy of the script, which
kept the set-up that the check needs and the check's own lines unchanged. Where
no input from outside a session can reach a check, lines added to a copy of the
script made the bad input inside the session, and the row says so. No copy ran
the detailed router.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scripts/check_floorplan.py
     - a chain list with chain 3 cut by 101 flops; settings with CORE_UTILIZATION = 0.70; a database path that does not exist
     - exit 1 on chain length and flop count, on utilization, and on the missing file
   * - make ci-flow checks (flow/check_flow.tcl)
     - unmatched SDC objects and unconstrained endpoints during development
     - stopped the flow each time
   * - scripts/check_clocks.py
     - a table with zero offsets; an FF offset of -20 ps; a missing file; an unparsable line
     - skew and offset failures; exit 2 on the missing file and the bad line
   * - scripts/scan_shift_sim.py
     - chain 5 with one scan input tied to 0; chain 3 with one flop bypassed; yosys missing from PATH; a missing chain list; a 3 s time-out
     - "pattern never arrives"; "arrives after 607 cycles" against 608; exit 1 on the others
   * - scripts/reset_x_sim.py
     - a copy of the RTL without the up_q reset in link_control; an older Icarus
     - 693 unknown outputs (tl_tx_ready = x); stops on the version
   * - scripts/cell_mix.py
     - a missing database; an SLVT limit below the real share
     - exit 1
   * - scripts/power_ratio.py
     - a missing SPEF; a bench run without BENCH PASS
     - exit 1
   * - bench CRC check against tests/cases/crc_vectors.hex
     - a wrong CRC, a wrong flit, a wrong count, a short file, a missing file
     - BENCH FAIL at cycle 0
   * - bench throughput, retry fill, attempt count, stale INIT and interrupt checks
     - deliberate edits of the bench (gaps in the workload, a wrong free count, RETRY_LIMIT 3, the far end's reset removed, a wrong error count)
     - each run failed with its message, and the edits were reverted
   * - tests/test_model.py
     - the reference model without its FRP, SEQ or overflow check, without the run gap, without the INIT guard or without the INIT cancel
     - a key test fails for each, which the suite itself asserts
   * - model/Makefile
     - retry_pipeline with the latency limit set to 10; link_messages without the INIT cancel
     - "No error found" missing, exit 2; a packet from another session delivered
   * - read_spef_checked (flow/common.tcl), in flow/final.tcl and the hand-off views
     - the second route's SPEF, whose nodes phy_tx_data[412]:8 read as pins of a register of that name
     - "read_spef ...: 1001 warnings", exit 1 (hand-off view at FF)
   * - flow/eco.tcl: every change a swap within one footprint
     - the swap move's own choice of BUFx12f_ASAP7_75t_L for BUFx10_ASAP7_75t_SL on the second route
     - "ECO resized place9359 ... which changes its pins", before the script reverted such cells
   * - flow/eco.tcl (then): every routed net keeps its wires
     - swaps made with the incremental global route started, on the third route
     - "ECO left 53 nets without wires"; the same check now stands in flow/eco_apply.tcl, whose own copy failed as the next row says
   * - flow/eco_apply.tcl: every routed net keeps its wires
     - the fifth route's routed database and its 37 ECO swaps, in a copy of the script with one added line in the swap loop that destroyed the wires of the first swapped cell's output net (net11567)
     - "ECO left 1 nets without wires"
   * - flow/eco_apply.tcl: a swap must fit the cell's footprint
     - a swap list naming INVx2_ASAP7_75t_SL for an INVx1_ASAP7_75t_R
     - "... _76303_ is INVx1_ASAP7_75t_R, which INVx2_ASAP7_75t_SL does not fit"
   * - flow/eco.tcl and flow/eco_apply.tcl: every pin keeps its net
     - the fifth route's routed database with the nets on the A and B pins of one XNOR2 (_43813_) exchanged, as a pin swap does. Added lines made the exchange in a cut-down copy of flow/eco.tcl (the database, the nets before and the check) and in a copy of flow/eco_apply.tcl (in the swap loop, with the route's 37 ECO swaps)
     - "ECO moved pin _43813_/A off net net10644" and "ECO changed the nets on some pins"
   * - scripts/check_lef.py (hand-off LEF against GDS and database)
     - seven altered copies of the LEF made by its --self-test (a pin moved 0.048 um, renamed, on another layer, an obstruction layer left out, a whole-block obstruction over M5 pins, an unparsed line, another SIZE)
     - each copy fails; the first real run also failed on metal uncovered beside pins, which set the openings to one minimum spacing
   * - scripts/check_handoff_sdc.tcl (SDC read back in plain OpenSTA)
     - the project SDC itself (no generated header), the same with a header (it sources the sign-off command's file), a copy with one reference pin renamed
     - fails on each
   * - scripts/check_views.py (views against the flat netlist)
     - the views of the earlier flow/handoff_view.tcl, which kept the ports' driving cell
     - fails on three groups outside the recorded bands
   * - scripts/offset_table.py and scripts/offset_paths.tcl
     - the committed offset table, whose path column names no register; a paths file with a group missing
     - fails on both
   * - flow/eco_repair.tcl: no locked cell moves in the legalization
     - the fifth route's ECO database in a cut-down copy (the cells before the repair, then the locking, legalization and check). After the locking, added lines gave place11568 the wider BUFx12f and left it unlocked. A macro left PLACED and off its grid would not make it fail, since the legalization leaves macros in place, so no database alone reaches this check
     - the legalization moved place11568 by 3.5 um, then "ECO_REPAIR: 1 locked cells moved"
   * - read_sequential_liberty (flow/common.tcl): each sequential library has the clock gate condition to take out
     - the RVT FF library with the condition already removed
     - "no clock gate condition in the RVT FF sequential library"
   * - scripts/check_handoff_sdc.tcl: the same for the views it reads, and a shift SDC with scan_in[3]'s delays left out or a port renamed
     - a kit view without the condition, and the two altered SDCs
     - fails on each
   * - flow/handoff_view.tcl: every arc annotated, and the plain and annotated views alike but for their values
     - the fifth route's final database, SPEF and hand-off SDC at SS, with flow/handoff_view.tcl unchanged. It ran in a scratch folder whose flow/handoff_view_delays.tcl was a copy with added lines. In one run they left the IOPATH A Y of _41524_ out of the delay table. In the other they turned the first hold_rising arc of the plain view, which waits in TMPDIR while the delays are written, into hold_falling. Both views are the session's own files, so only an altered view reaches the second check
     - 241,621 of 241,622 cell arcs annotated, then "not every one of the cell arcs is annotated"; "the two views part at: timing_type : hold_falling;"
   * - flow/eco_repair.tcl: the shift hold table's header
     - the fifth route's shift hold table with its SS and FF columns named the other way round, and the same table without its header line, in a copy cut down to the check
     - "... shift_hold.csv: unexpected header endpoint,slack_ff_ps,slack_ss_ps" and "... unexpected header cfg_retry_timeout[13]/D,36.7,-0.0"
   * - flow/eco_repair.tcl: the cell found as the driver of a padded pin is the new pad
     - the sixth route's repair database, with the procedure copied unchanged into a probe session and asked for a pad named skew on cfg_retry_limit[0]/D, which holdshift022750 drives
     - "cfg_retry_limit[0]/D is driven by holdshift022750, not by the new skew"
   * - flow/eco_repair.tcl: each offset group's macro buffers, trunk and feed are each one buffer
     - the sixth route's ECO database, with the procedure copied unchanged into a probe session and given two macro pins of different branches, then the clock trunk's input, which the clock mux drives
     - "... and its group are not driven by one buffer (clkbuf_input_buffer_0 clkbuf_input_buffer_2)"; "clkbuf_trunk/A and its group are not driven by one buffer (u_link_clk_mux.u_mux)"
   * - clock_mux (flow/common.tcl): a clock port reaches one AO22 mux
     - the sixth route's placed database, asked for the mux behind scan_clk and behind link_rst_n
     - "scan_clk reaches wire58 (BUFx16f_ASAP7_75t_R), not a clock mux"; "link_rst_n reaches input12301 (BUFx2_ASAP7_75t_L), not a clock mux"
   * - flow/cts.tcl: one coarse gate of each domain on link_root_clk
     - the sixth route's placed database, with the query's lines copied into a probe session and a fourth domain, link, that has no gate
     - "0 link coarse gates on link_root_clk"
   * - flow/eco_swap.tcl: an offset group's buffer has a threshold flavour to swap
     - the seventh route's final database, with the procedure copied unchanged into a probe session and asked for the SL flavour of a retry buffer macro
     - "u_retry_buffer.gen_bank\[0\].u_bank.u_macro (fakeram_256x128) has no flavour"
   * - flow/eco_swap.tcl: a hold swap keeps the footprint
     - the fifth route's repair database in a cut-down copy (the settings, the cells before and the swap list with its check). Added lines gave holdshift122731 the L flavour and holdshift022730 the next size, BUFx3_ASAP7_75t_R
     - "ECO hold swap changed the footprint of holdshift022730"
   * - flow/eco_swap.tcl: the choose step's shift cell list names only cells of the database
     - ECO_SWAP_STEP=choose with the script unchanged, on the fifth route's repair database, with a shift cell list whose second name is written as a timing report prints it, ``cfg_retry_timeout[4]``, where the database has ``cfg_retry_timeout\[4\]``
     - after the swaps and hold rounds, "... shift_cells.txt: no instance cfg_retry_timeout[4]"

The shift pad removal in flow/eco_repair.tcl first stopped its session on
"no cell holdshift0 to take out", since insert_buffer appends a number to the
name that it is given. It now takes the new cell as the driver of the padded
pin. Run on the fifth route's ECO database at a 760 ps setup margin, it took
out all 38 pads, and setup at SS read 5.1 ps as before.
