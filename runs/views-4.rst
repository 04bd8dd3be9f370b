views-4: hand-off views of release 1.1's patched layout
=======================================================

``make views THREADS=2`` with the default stage, ``9_eco_1v1``, the database and GDS of run eco-1v1-3 (``make eco-1v1`` at 07f5095's flow). Every view was written, in 2 min 9 s beside the sign-off run of that layout, and each passed its check. ``make views-bad THREADS=2`` then passed 7 of 7 bad cases on these views (24 s).

Wall time per view: GDS 4 s, LEF 7 s, netlists 7 s, SPEF 33 s, func SDC 2 s, Liberty slow 25 s, typical 24 s, fast 23 s, mbist SDC 2 s, shift SDC 2 s.

The three models agree with the layout's own arcs to 0.0001 ns at every corner, and the clock-to-output order from slow to fast holds:

::

    clock_to_output core_clk res_data[0] rise 10.0420 > 6.1773 > 4.3069
    clock_to_output core_clk res_valid rise    9.5475 > 5.8497 > 4.0873
    clock_to_output core_clk res_clk rise      7.8824 > 4.8060 > 3.3816
    slow: setup fail_clk fail_data[0] rise 3.3271, hold -3.1879

Against views-3 (release 1.0's ``8_ir_eco``), each clock-to-output arc is 12 to 14 ps later at slow, 6 to 9 ps at typical and 5 to 6 ps at fast, and the ``fail_data[0]`` setup and hold arcs moved by at most 0.0002 ns. New and rerouted wires beside the core_clk trunk raised its load (run eco-1v1-2), so the core clock reaches the result registers later; the input arcs of the fail clock are not behind that trunk. The abstract has the same 73 pins as release 1.0's; the physical netlist counts 723 antenna diodes against 709.

Not checked
-----------

- The read-backs of views-1 (mode SDC files against their constraints, SPEF against sign-off's, the abstract in openroad, the netlist in sta) were not repeated on these views.
- The limits of the checks listed in views-1 and in "Ondatra-RA hand-off views" stand.
