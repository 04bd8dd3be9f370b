views-6: hand-off views of release 1.2
======================================

``make views THREADS=2`` on route-10's ``8_hold`` at 0656aa2, beside the sign-off run signoff-12, in 1 min 45 s, then ``make views-bad THREADS=2`` in 15 s.

Every view was written and checked. Each corner's timing model equalled the layout in every arc of the check to within 0.0001 ns, for example core_clk to ``res_data[0]`` rising at 10 pF::

    clock_to_output core_clk res_data[0] rise     9.9916     9.9916   0.0000
    clock_to_output core_clk res_data[0] rise 9.9916 > 6.1355 > 4.2768
    PASS

The seven damaged copies of ``make views-bad`` each failed their check as they should (7 passed, 0 failed). The arcs per corner are in the model check table of the views note.

Not run here: a placement of the views at a next level.
