Worst paths by class and excepted endpoints
===========================================

We ran ``make path-classes`` on the routed layout of revision A in the
clean-checkout build of run 15, after sign-off had extracted it, so the
sessions read sign-off's own SPEF files at ss and ff. The four sessions (func
and shift, each at ss for setup and at ff for hold, one corner a session)
took about 10 s on 4 threads. An earlier version of the script read the
constraints before the parasitics, so its port budgets counted from a mean
clock arrival without wires and its scan port slacks stood 0.05 ns from
sign-off's. It now reads them again once the parasitics are in, and its
worst path, ``scan_in[3]`` into an ``SCD`` pin at +0.113 ns, is sign-off's.
The SRAMs are timed on their typical view with the constraints' derates, so
every figure on an SRAM path is an estimate.

In func at ss the scan ports come closest (``scan_in[3]`` +0.113 ns,
``scan_out[1]`` +0.130 ns). Of the functional classes, the load front end's
mixer (+0.267 ns) and the search correlators (+0.403 ns) come next. The
half-cycle SRAM read keeps +3.406 ns with the derates, and the bank sums keep
+3.487 ns, above the 3 ns held back for the change order. The worst hold at
ff is +0.087 ns at ``pwdata[0]``, and the worst hold into an SRAM pin is
+0.176 ns (``din0`` of the message store), with the SRAMs' hold checks at
their typical value.

Every one of the 64 ``phase_q`` D pins of the two carrier NCOs has a plain
setup check from one rising edge of ``clk`` to the next, and none is covered
by an exception. The worst accumulate path runs from
``u_front_load.phase_q[0]`` to ``u_front_load.phase_q[31]`` at +0.889 ns.

The exceptions cover 622 endpoints in func and 22,674 in shift, 23,296 in
all, counted as sign-off counts them (each exception's endpoints, summed),
and sign-off's run 15 counted the same. None of them is a register-to-register
path inside one clock. Most of the shift mode's are the ``SCE`` pins, because
``scan_en`` is timed against both clocks there, so each clock's delay reaches
the other clock's flops across the crossing exceptions while its own clock's
delay times them.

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

The typical corner was not run.

.. include:: 11_path_classes_table.rst
