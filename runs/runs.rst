Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) in mode func, with 5% derate and 0.25 ns setup uncertainty, ideal clocks and placement parasitics. Overflow is the global-route estimate after detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Logic cells (synthesis)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - place-1
     - detailed placement
     - 32,321
     - -7.750 (core_clk), -9.122 (spi_cs_n bound)
     - -5,698
     - -0.421
     - 4,362
     - not run
     - 618,689
     - 54.6%
   * - place-2
     - detailed placement
     - 35,519
     - -0.241
     - -2.33
     - -0.384
     - 1,634
     - not run
     - 701,425
     - 55.5%

Records: ``place-1.rst`` and ``place-2.rst``. The layout picture of place-2 is ``placed.png``.

Hold is shown before any clock tree or hold repair, so it is not a sign-off figure.
