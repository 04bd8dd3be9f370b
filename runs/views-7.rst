views-7: hand-off views of route-11
===================================

``make views THREADS=2`` on route-11's ``8_hold`` at 7cda414, beside the sign-off run signoff-14, in 1 min 56 s, then ``make views-bad THREADS=2`` in 21 s.

Every view was written and checked. Each corner's timing model equalled the layout in every arc of the check to within 0.0001 ns, for example core_clk to ``res_data[0]`` rising at 10 pF::

    clock_to_output core_clk res_data[0] rise    10.3454    10.3454   0.0000
    clock_to_output core_clk res_data[0] rise 10.3454 > 6.3519 > 4.4154
    clock_to_output core_clk res_clk rise    8.0770 > 4.9553 > 3.4881
    PASS

The seven damaged copies of ``make views-bad`` each failed their check as they should (7 passed, 0 failed).

Not run here: a placement of the views at a next level.
