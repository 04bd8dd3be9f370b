views-8: hand-off views of release 1.2's IR ECO
================================================

``make views THREADS=2`` on ``9_ir_eco`` of run ir-1v2-1, the default stage of ``VIEWS_STAGE`` now, beside the sign-off run signoff-16, in about 2 minutes, then ``make views-bad THREADS=2``.

Every view was written and checked. Each corner's timing model equalled the layout in every arc of the check to within 0.0001 ns, for example core_clk to ``res_data[0]`` rising at 10 pF::

    clock_to_output core_clk res_data[0] rise 10.3555 > 6.3598 > 4.4231
    clock_to_output core_clk res_clk rise    8.0871 > 4.9644 > 3.4968
    PASS

Against ``8_hold`` (run views-7) the slow corner's ``res_data[0]`` rise is 10.1 ps later (10.3454 ns there) and ``res_clk`` rise 10.1 ps later (8.0770 ns there). The IR ECO changes no cell, so the difference lies in the wires that its rerouting redrew; ``res_clk`` and ``res_data`` move together, which is what their skew at the board depends on. The seven damaged copies of ``make views-bad`` each failed their check as they should (7 passed, 0 failed).

Not run here: a placement of the views at a next level.
