Worst paths by class and excepted endpoints
===========================================

We ran ``make path-classes`` on commit 899b993 against a copy of the current
routed layout, with the database, the SPEF files and the report folder given
on the command line. Sign-off had not yet extracted this layout, so the
parasitics are the flow's own extraction at ss and ff (``6_route_slow.spef``,
``6_route_fast.spef``) and not sign-off's. The four sessions (func and shift,
each at ss for setup and at ff for hold, one corner a session) took 7 s
together on 4 threads. The SRAMs are timed on their typical view with the
constraints' derates, so every figure on an SRAM path is an estimate.

The worst setup paths at ss in func are the scan ports (``scan_out[11]`` at
+0.083 ns, ``scan_in[5]`` into an ``SCD`` pin at +0.091 ns). Of the
functional classes, the front-end mixer (+0.162 ns) and the search
correlators (+0.228 ns) come closest. The SRAM read capture, which has half
a cycle, keeps +2.524 ns, and the bank sums keep +3.422 ns, above the 3 ns
held back for the change order. The worst hold at ff is +0.096 ns, at
``pwdata[18]`` and at ``scan_in[3]``. The classes hold the block's worst path
in every session, since ``report_worst_slack`` in the same sessions gave
+0.08 ns setup and +0.10 ns hold in func, and +16.41 ns and +0.10 ns in
shift.

Every one of the 64 ``phase_q`` D pins of the two carrier NCOs has a plain
setup check from one rising edge of ``clk`` to the next, and none is covered
by an exception. The worst accumulate path runs from
``u_front_down.phase_q[0]`` to ``u_front_down.phase_q[31]`` at +0.879 ns.

The exceptions cover 620 endpoints in func and 4,494 in shift, 5,114 in all,
counted as sign-off counts them (each exception's endpoints, summed). None of
them is a register-to-register path inside one clock. Sign-off's last full
run, on an older layout, counted 5,110. The four extra endpoints are one
register, ``u_regs.u_file.state_q[1]``, whose D pin now has a path from the
bridge's request words, so it falls under the ``pclk`` to ``clk`` bound and
its hold false path in both modes.

.. list-table::
   :header-rows: 1

   * - exceptions
     - sign-off, older layout
     - this run
   * - func, resets, max delay and hold false path
     - 6 each
     - 6 each
   * - func, ``clk`` to ``pclk``, max delay and hold false path
     - 35 each
     - 35 each
   * - func, ``pclk`` to ``clk``, max delay and hold false path
     - 268 each
     - 269 each
   * - shift, resets, max delay and hold false path
     - 1,809 each
     - 1,809 each
   * - shift, ``clk`` to ``pclk``, max delay and hold false path
     - 170 each
     - 170 each
   * - shift, ``pclk`` to ``clk``, max delay and hold false path
     - 267 each
     - 268 each
   * - total
     - 5,110
     - 5,114

To see the checks fail, we ran the func session at ss on four altered copies
of the func constraints in a scratch folder. Each run stopped with an error:

.. list-table::
   :header-rows: 1

   * - added to the func constraints
     - message
   * - ``set_max_delay 20`` between the ``u_front_down.phase_q`` flops
     - carrier NCO: 32 of 64 phase_q endpoints are single-cycle setup checks, 32 excepted
   * - ``set_false_path -hold`` between the ``u_track.u_loop`` flops
     - 409 excepted endpoints are register-to-register paths inside one clock
   * - ``set_false_path -setup -to [get_ports msg_ready]``
     - message ready has no setup path in func
   * - ``set_multicycle_path 2 -setup`` between the ``u_track.u_loop`` flops
     - cannot count the endpoints of 'set_multicycle_path -setup -from ...'

Two things stay open. The table must be made again from the final layout
with sign-off's own SPEF files, which the target's defaults name. In shift,
``scan_en`` is referenced to ``clk``, so the ``clk`` to ``pclk`` bound also
covers its paths into the 136 ``SCE`` pins of the ``pclk`` flops, and those
pins have no hold check in that mode. The typical corner was not run.

.. include:: 11_path_classes_table.rst
