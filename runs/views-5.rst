views-5: hand-off views of release 1.1's IR ECO database
=========================================================

``make views THREADS=2`` with the default stage, ``10_ir_1v1``, the database and GDS of run ir-1v1-1 (``make ir-1v1`` at d86e413's flow). Every view was written, in 3 min 28 s beside the sign-off run signoff-11 and another flow run, and each passed its check. ``make views-bad THREADS=2`` then passed 7 of 7 bad cases on these views.

Wall time per view: GDS 10 s, LEF 11 s, netlists 11 s, SPEF 50 s, func SDC 3 s, Liberty slow 46 s, typical 38 s, fast 43 s, mbist SDC 3 s, shift SDC 3 s.

The three models agree with the layout's own arcs to 0.0001 ns at every corner, and the clock-to-output order from slow to fast holds:

::

    clock_to_output core_clk res_data[0] rise 10.0420 > 6.1773 > 4.3069
    clock_to_output core_clk res_valid rise    9.5475 > 5.8498 > 4.0874
    clock_to_output core_clk res_clk rise      7.8824 > 4.8060 > 3.3817
    slow: setup fail_clk fail_data[0] rise 3.3271, hold -3.1879

Against views-4 (``9_eco_1v1``), no arc moved by more than 0.0001 ns: the IR ECO's strap and its 44 rerouted nets lie away from the result bus and the fail bus inputs. The abstract has the same 73 pins, and the physical netlist counts the same 723 antenna diodes.

Not checked
-----------

- The read-backs of views-1 (mode SDC files against their constraints, SPEF against sign-off's, the abstract in openroad, the netlist in sta) were not repeated on these views.
- The limits of the checks listed in views-1 and in "Ondatra-RA hand-off views" stand.
