eco-1v1-3: the 1.1 ECO passes its own judgement
===============================================

``make eco-1v1 build/ra_chip/1_synth.v THREADS=6`` at dbd4c1a (whose flow files are those of 07f5095), with the flow at its pinned 8 threads, in the build folder of eco-1v1-2, whose start (release-2's release 1.0 in ``build/start_1v0``) was kept. The eco stamp had changed, so the stage ran whole, in 48 min, followed by the 1.1 synthesis for sign-off (35,900 logic cells, 6,299 flops).

What changed against eco-1v1-2: the hold stage of each mode also repairs a start endpoint whose hold slack at a corner falls under both the start's worst of that mode and the margin of 0.03 ns.

The join gave the same patch as eco-1v1-2 (276 cells, 22 capture gates, 36 buffers on long scan hops, chains of 787 and 788 flops, 54 fanout buffers, 111 spare groups of 1,665 cells, 20,744 um2 and 261.7 nW at typical, 2,733 fillers removed, 908 nets with changed pins, 112 of them with their wires destroyed, no antenna net left). The func hold stage found no new endpoint under the margin and no start endpoint under the start's hold. The shift hold stage found one start endpoint, ``u_core.u_capture.popped[21]_reg/D`` at 0.018 ns, and put one ``sg13g2_dlygate4sd3_1`` (``start1v1_hold_036234``) ahead of it; 2 fillers gave way, 2 nets changed and 1 lost its wires, with no antenna net left.

The stage's judgement, on its own extraction, every mode and corner:

::

                    setup WNS (ns)    setup TNS (ns)     hold WNS (ns) new paths new paths
    mode   corner    start   result    start   result    start   result     setup      hold
    func   slow     0.076    0.075    0.000    0.000    0.105    0.108     1.897     0.338
    func   typ      3.225    3.234    0.000    0.000    0.057    0.060     4.629     0.232
    func   fast     4.795    4.800    0.000    0.000    0.025    0.028     5.853     0.137
    mbist  slow     0.076    0.075    0.000    0.000    0.105    0.108     1.897     0.338
    mbist  typ      3.225    3.234    0.000    0.000    0.057    0.060     4.629     0.232
    mbist  fast     4.795    4.800    0.000    0.000    0.025    0.028     5.853     0.137
    shift  slow    11.214   11.206    0.000    0.000    0.122    0.125    19.296     0.338
    shift  typ     15.994   15.990    0.000    0.000    0.074    0.072    21.213     0.232
    shift  fast    18.186   18.191    0.000    0.000    0.019    0.033    22.169     0.137
    electrical misses 0 at the start and 0 in the result, in every mode
    PASS every mode and corner

The setup figure of func and mbist at slow, 0.075 ns against 0.076 ns, and the shift hold at typical, 0.072 ns against 0.074 ns, pass by the stage's rule, which keeps each figure at the start's or at its margin.

Changes against the start's DEF (``scripts/def_changes.py``): 2,032 cells added, 0 removed, 0 moved, 0 resized (fillers aside); fillers 2,735 removed and 1,295 added; 1,277 of 48,405 nets rerouted (119 with changed pins) and 797 new. Utilization 59.0% (50,402 standard cells, 832,623 um2). The stage's clock report on its slow extraction: latest insertion 3.474 ns, skew 0.575 ns, 5,767 registers, the 12 macro clock pins within the limit.

The picture of the patched area, ``eco-1v1-patch.png`` (scaled down to 600 pixels), shows the patch cells in red, north of the column-count macros on the west side, and the spare groups in blue.
