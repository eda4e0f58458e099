====
Runs
====

One row a run that decided something. Slack is at the worst corner of the
run's own timer: synthesis estimates with ideal clocks and fan-out wires,
placement with ideal clocks at ss, and the routed rows from sign-off with
extracted parasitics at every corner. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - synthesis at 32 and 34 correlators
     - -2.15 ns (estimate)
     - -296 ns
     -
     -
     -
     -
     - ``01_synthesis_size.rst``
   * - 02
     - legal placement
     - +0.436 ns
     - 0
     -
     -
     -
     - 480,729
     - ``02_placement_34.rst``
   * - 03
     - own checks on damaged inputs
     -
     -
     -
     -
     -
     -
     - ``03_own_checks.rst``
   * - 04
     - routed, full sign-off
     - +0.197 ns
     - 0
     - +0.076 ns
     - 0
     - 0
     - 500,710
     - ``04_first_signoff.rst``
   * - 05
     - routed, full sign-off after the fixes
     - +0.105 ns
     - 0
     - +0.094 ns
     - 0
     - 0
     - 498,698
     - ``05_signoff_after_fixes.rst``
   * - 06
     - routed, SIGNOFF PASS
     - +0.105 ns
     - 0
     - +0.094 ns
     - 0
     - 0
     - 498,698
     - ``06_signoff_pass.rst``
   * - 07
     - routed, SIGNOFF PASS after the handoff fix, outline 0.92 um wider
     - +0.061 ns
     - 0
     - +0.092 ns
     - 0
     - 0
     - 499,809
     - ``07_handoff_fix.rst``
   * - 08
     - routed at the frozen outline, one antenna break
     - +0.105 ns
     - 0
     - +0.077 ns
     - 0
     - 0
     - 498,272
     - ``08_frozen_outline.rst``
   * - 09
     - routed at the frozen outline, SIGNOFF PASS
     - +0.105 ns
     - 0
     - +0.078 ns
     - 0
     - 0
     - 498,335
     - ``09_signoff_pass.rst``
   * - 10
     - SIGNOFF PASS with the sharper testbench, layout of run 09
     - +0.105 ns
     - 0
     - +0.078 ns
     - 0
     - 0
     - 498,335
     - ``10_mutant_survivors.rst``
   * - 11
     - worst path of each class on a copy of the routed layout, flow's extraction
     - +0.083 ns
     - 0
     - +0.096 ns
     -
     -
     -
     - ``11_path_classes.rst``
   * - 12
     - testbench, coverage and mutants on RTL, with the aligner cuts, exact BIN_ENERGY timing and full ALIGN_STATE checks
     -
     -
     -
     -
     -
     -
     - ``12_testbench_weak_points.rst``
   * - 13
     - revision A re-timed with the SRAM derates and re-laid, every check passed once the early check was left at 1 (commits 26e1103 and 4208aa4)
     - +0.113 ns
     - 0
     - +0.087 ns
     - 0
     - 0
     - 506,222
     - ``13_revision_a_closure.rst``
   * - 14
     - revision B by ECO on revision A's routed database, every layout, logic and timing check passed (commit 4d898a7)
     - +0.112 ns
     - 0
     - +0.086 ns
     - 0
     - 0
     - 507,772
     - ``14_revision_b_eco.rst``
   * - 15
     - both revisions from a clean checkout, SIGNOFF PASS for each (commits 0d270f5 and 1705064)
     - +0.113 / +0.112 ns
     - 0
     - +0.087 / +0.086 ns
     - 0
     - 0
     - 506,222 / 507,772
     - ``15_both_revisions_clean.rst``
   * - 16
     - power report by unit, SRAM and clock-gate domain on release 1.0's layout, typical corner, from the registers run (the workload's gate-level run did not finish)
     -
     -
     -
     -
     -
     -
     - ``16_power_baseline.rst``
   * - 17
     - revision B's testbench on RTL, both channels saturating and the same-cycle clear timed from the epoch
     -
     -
     -
     -
     -
     -
     - ``17_revision_b_saturate.rst``
   * - 18
     - power and area recovery: clock gates, density spreading, scan chain ends, with the path classes
     - +0.009 ns
     - 0
     - +0.079 ns
     - 0
     - 0
     - 501,830
     - ``18_power_and_area_recovery.rst``
   * - 19
     - release 1.1 candidate from a clean checkout: A PASS, B misses the ECO cell budget (207 of 200)
     - +0.009 / +0.009 ns
     - 0
     - +0.079 / +0.078 ns
     - 0
     - 0
     - 501,830 / 503,515
     - ``19_release_1_1_clean.rst``
   * - 20
     - release 1.1 from a clean checkout of 2024211: both revisions SIGNOFF PASS, 191 ECO cells
     - +0.009 / +0.009 ns
     - 0
     - +0.079 / +0.078 ns
     - 0
     - 0
     - 501,830 / 503,377
     - ``20_release_1_1.rst``
   * - 21
     - the power measures laid out one at a time (973b4e2, 17c449f), power and timing classes
     - +0.025 / +0.183 ns
     - 0
     - +0.098 / +0.072 ns
     - 0
     -
     -
     - ``21_measures.rst``
   * - 22
     - the project's power report on the workload for 1.0 and 1.1, revision A
     -
     -
     -
     -
     -
     -
     - ``22_power_workload.rst``
   * - 23
     - base with spare cells (abc6c16 to c644d7d), timing classes and the trial mapping of revision B
     - +0.059 ns
     - 0
     - +0.071 ns
     - 0
     - 0
     - 505,617
     - ``23_base_with_spares.rst``
   * - 24
     - release 1.2 from a clean checkout of c644d7d: both revisions SIGNOFF PASS, revision B metal only
     - +0.059 / +0.058 ns
     - 0
     - +0.071 / +0.071 ns
     - 0
     - 0
     - 505,617 / 505,617
     - ``24_release_1_2.rst``
   * - 25
     - own timing in OpenROAD on the DEF and its own extraction: class table and revision B's endpoints against sign-off
     - +0.059 / +0.058 ns
     - 0
     - +0.071 / +0.071 ns
     -
     -
     -
     - ``25_own_timing.rst``
   * - 26
     - revision C on revision B's layout and general spares, metal only: 26 spares, sign-off's frozen, equiv, rtl, electrical, slack, antenna and drc pass
     - +0.057 ns
     - 0
     - +0.071 ns
     - 0
     - 0
     - 505,617
     - ``26_revision_c_eco.rst``
   * - 27
     - clean checkout of 5a274a2: all three revisions SIGNOFF PASS, one mutant in revision C's clear survived
     - +0.059 / +0.058 / +0.057 ns
     - 0
     - +0.071 ns
     - 0
     - 0
     - 505,617
     - ``28_release_1_3.rst``
   * - 28
     - release 1.3 from a clean checkout of e565cc5: A, B and C SIGNOFF PASS, C metal only on B, A and B equal to 1.2 by hash
     - +0.059 / +0.058 / +0.057 ns
     - 0
     - +0.071 / +0.071 / +0.071 ns
     - 0
     - 0
     - 505,617 / 505,617 / 505,617
     - ``28_release_1_3.rst``
   * - 29
     - power report on the workload for the layout of revision A in releases 1.2 and 1.3
     -
     -
     -
     -
     -
     -
     - ``29_power_workload_1_3.rst``
   * - 30
     - release 1.3 rebuilt from an empty build folder at 64633a4: A, B and C SIGNOFF PASS, A and B equal to 1.2 by hash; the surviving mutants worked through
     - +0.059 / +0.058 / +0.057 ns
     - 0
     - +0.071 / +0.071 / +0.071 ns
     - 0
     - 0
     - 505,617 / 505,617 / 505,617
     - ``30_mutant_survivors_1_3.rst``
   * - 31
     - release 1.4's parts on run 30's layouts: views built in OpenROAD and kept, SPEFs and models against sign-off's extraction and the flat netlist, the integration trial, the own checks as sign-off faults, the core reset during bank accesses, and the trace of mutants 97 and 102
     - +0.059 / +0.058 / +0.057 ns
     - 0
     - +0.071 / +0.071 / +0.071 ns
     - 0
     - 0
     - 505,617 / 505,617 / 505,617
     - ``31_handoff_views.rst``, ``31_model_check.rst``, ``31_integration_trial.rst``, ``31_faults.rst``, ``31_reset_during_access.rst``, ``31_mutants_97_102.rst``
   * - 32
     - release 1.4's parts: an empty build folder rebuilt the three layouts equal to 1.3 and every kept view with the same bytes; on run 30's layouts ``--release`` gave A and B SIGNOFF PASS with rebuilt and faults judged, C SIGNOFF PASS, 33 passed with both judged
     - +0.059 / +0.058 / +0.057 ns
     - 0
     - +0.071 / +0.071 / +0.071 ns
     - 0
     - 0
     - 505,617 / 505,617 / 505,617
     - ``32_release_1_4.rst``
   * - 33
     - release 1.4 from a clean checkout of 1ae450b with an empty build folder: the record run and the three release runs gave A, B and C SIGNOFF PASS with rebuilt and faults judged, layouts equal to 1.3 and views rebuilt with the same bytes
     - +0.059 / +0.058 / +0.057 ns
     - 0
     - +0.071 / +0.071 / +0.071 ns
     - 0
     - 0
     - 505,617 / 505,617 / 505,617
     - ``33_release_1_4.rst``
   * - 34
     - release 1.5's parts on 1.3's layouts: abstract with reachable strap ends, integration trial with 174 of 174 joints, models with the block's derates over 0.010 to 0.224 ns and shift models (18 of 18 within 0.2 ps), landing checks side by side in 946 s
     - the layouts of 1.3
     - 0
     - the layouts of 1.3
     - 0
     - 0
     - 505,617 / 505,617 / 505,617
     - ``34_release_1_5_parts.rst``, ``34_model_check_table.rst``
   * - 35
     - release runs in run 34's build folder: A and B SIGNOFF PASS with rebuilt 10 of 10 and every fault caught; C failed on one fault whose clean copy lacked revision A's path-class sessions (11 of 12 caught)
     - +0.059 / +0.058 / +0.057 ns
     - 0
     - +0.071 / +0.071 / +0.071 ns
     - 0
     - 0
     - 505,617 / 505,617 / 505,617
     - ``35_release_runs.rst``
   * - 36
     - the CODE_STATE repair laid out anew in A, B and C from an empty build folder; sign-off --record: PASS, PASS, PASS
     - +0.057 / +0.055 / +0.054 ns
     - 0
     - +0.044 / +0.044 / +0.043 ns
     - 0
     - 0
     - 503,789 / 503,789 / 503,789
     - ``36_code_state_layouts.rst``, ``34_model_check_table.rst``
   * - 37
     - the pending symbol end laid out anew in A, B and C, with spares beside the lock detectors and a 4 ns bank-sum margin for the change orders; sign-off --record: PASS, PASS, PASS
     - +0.042 / +0.038 / +0.037 ns
     - 0
     - +0.048 / +0.049 / +0.049 ns
     - 0
     - 0
     - 506,119 / 506,119 / 506,119
     - ``37_phase_move_layouts.rst``, ``34_model_check_table.rst``
