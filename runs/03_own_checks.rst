Own checks seen to fail
=======================

Each check that the project writes itself was run once on a damaged copy of
its input, outside the repository, and failed as it should. The damaged
copies were not kept.

.. list-table::
   :header-rows: 1

   * - check
     - damaged input
     - result
   * - floorplan check
     - the down even bank turned to face north (MX)
     - ``FAIL ... orientation MX in the north row``, exit 1
   * - scan shift
     - one SCD link of chain 11 tied to 0
     - ``chain 11: FAIL, the chain stops ... after 347 flops``, ``SCAN SHIFT FAIL``, exit 1
   * - four-state reset
     - the handoff word's reset branch removed
     - ``400 samples with unknown outputs after reset``, exit 1
   * - G2 table (model)
     - PRN 120's G2 state typed as 1107 for 1106
     - ``G2 table mismatch: PRN 120: delay 145 gives 1106``

On the design as committed, the floorplan check passes on the placed layout
(die 2,394.76 x 1,204.96 um, aspect 1.987, 7 macros, 47.5% utilization with
the repair buffers counted), the scan shift simulation delivers the pattern
through all 17 chains of the routed netlist (9,186 flops), and the reset check
finds no unknown output in 400 cycles after reset.
