eco-1v1-1: the failure log patched into release 1.0's layout
============================================================

``flow/ra_chip/eco_1v1.tcl`` by hand at 4 threads, with the environment that ``make eco-1v1`` gives, on a copy of release 1.0's build folder (route-6, whose ``8_ir_eco`` equals release-2's byte for byte). Two complete runs of the stage, each about 50 minutes.

The patch
---------

``ra_bist_log`` synthesized on its own gave 286 cells, of which 276 stay after the sweep of constant outputs; its 44 registers carry the names of the whole 1.1 synthesis. The port map joins its inputs to ``mismatch_seen``, ``bist_check``, ``bist_enable``, ``register_address``, the core clock's leaf nets and the hard core reset of 1.0. 22 bits of its read data can be set (31, 24:16 and 11:0), and each goes into the D side of its ``read_hold`` flop through one AND-OR cell with ``pending_read``. The patch sits round (890.6, 2100.1) um, at most 96.9 um from the centre of what each cell connects to.

Spare cells: 111 groups on a 150 um grid over the standard-cell area, the bank channels included, 1,665 cells, 20,744 um2, 261.7 nW of leakage at typical (design plan, section Release 1.1 ECO).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (start)
     - First run
     - Second run
   * - Setup WNS func, slow
     - +0.076 ns
     - +0.072 ns
     - +0.072 ns
   * - Hold func, fast
     - +0.025 ns
     - +0.031 ns
     - +0.031 ns
   * - Hold shift, fast
     - +0.019 ns
     - +0.019 ns
     - +0.018 ns
   * - Setup func, typical and fast
     - +3.225, +4.795 ns
     - +3.233, +4.799 ns
     - +3.233, +4.799 ns
   * - Cells added, removed, moved (fillers aside)
     -
     - 2,024, 0, 0
     - 2,025, 0, 0
   * - Fillers removed, added
     -
     - not kept
     - 2,771, 1,319
   * - Nets rerouted (of 48,405)
     -
     - 1,290
     - 1,265 (116 with changed pins), 795 new
   * - Electrical misses
     - 0
     - not judged per mode
     - 0 in every mode
   * - Stage verdict
     -
     - PASS every mode and corner
     - FAIL shift fast (hold 1 ps below the start's)

The figures are the stage's own, on its own extraction, not the sign-off command's. TNS stayed 0 in every mode. The first run's slack on the new paths was asked for a list of pins that left the capture pins out, and so read 4.46 ns where the worst new path has 1.87 ns at slow; the second run asks pin by pin. Between the runs the stage also learnt to judge slew and load per mode and to buffer a new slew miss at a macro pin as release 1.0's ECO does (a redrawn 1.4 mm neighbour had broken ``A_BM[28]``'s limit).

Open
----

- The second run fails its own rule that no figure of the start may get worse: shift hold at fast fell from +0.019 to +0.018 ns. A third run with the fix was under way at this record's commit.
- No sign-off run of ``signoff/ra_chip_1v1.toml`` on either result, so the command's frozen, goals, equivalence, timing, DRC, LVS and drop figures of release 1.1 are not known.
- No picture of the patched area is committed; the stage writes one into its reports.
- The picture routine of ``eco_1v1.tcl`` repeats that of ``flow/lib/report.tcl``.
