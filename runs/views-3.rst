views-3: hand-off views of the IR ECO of run ir-eco-3
=====================================================

``make views THREADS=2`` with the default stage, on the IR ECO's database and GDS (``8_ir_eco``) that the IR branch of signoff-9 wrote with the scripts of 4ce66ab (run ir-eco-3: one VSS TopMetal1 strap with 5 via stacks, 51 signal nets cleared, no VDD edit). The view stamp had changed since views-2, so every view was written again, in 2 min 16 s, and each passed its check. ``make views-bad THREADS=2`` then passed 7 of 7 bad cases.

Wall time per view: GDS 3 s, LEF 8 s, netlists 7 s, SPEF 31 s, func SDC 2 s, Liberty slow 26 s, typical 27 s, fast 27 s, mbist SDC 2 s, shift SDC 1 s.

The three models agree with the layout's own arcs to 0.0001 ns at every corner, and the clock-to-output order from slow to fast holds:

::

    clock_to_output core_clk res_data[0] rise 10.0296 > 6.1699 > 4.3013
    clock_to_output core_clk res_valid rise    9.5352 > 5.8423 > 4.0817
    clock_to_output core_clk res_clk rise      7.8675 > 4.7972 > 3.3752
    slow: setup fail_clk fail_data[0] rise 3.3271, hold -3.1877

Against views-2 (the two-strap ECO of ir-eco-2), these arcs moved by at most 0.0002 ns.

Not checked
-----------

- The read-backs of views-1 (mode SDC files against their constraints, SPEF against sign-off's, the abstract in openroad, the netlist in sta) were not repeated on these views.
- The limits of the checks listed in views-1 and in "Ondatra-RA hand-off views" stand.
