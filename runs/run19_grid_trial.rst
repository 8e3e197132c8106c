=================================================================
Run 19: the accumulator banks' M7 straps on gcell boundaries
=================================================================

Run 19 is release 1.2's flow at 9f4f0fd on a fresh clone with an empty build folder,
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, started at 14:50. Its one change against run 18
is the grid's: each M7 strap added over an accumulator bank is centred on a gcell boundary, the
VDD strap two gcells east of the VSS strap.

Before it, the change was tried on run 18's tree database by global route alone: the four added
straps moved by 0.21 to 0.26 um, and the full gcells fell from 121 to 65 (the column over
accumulator bank 0 went; the column at x 89.5 um over tile bank 6 under the grid's own M7 pair,
36 gcells, and the row at y 77.5 um over both accumulator banks under an M6 pair, 28 gcells,
stayed), while the gcells at 90% or more rose from 2,094 to 2,141.

==============================================  ===========================================
stage                                           run 19
==============================================  ===========================================
clock tree                                      73 clones, 10 heads, 449 leaves; mean 230.3 ps
                                                on the estimate, worst group +20.3 ps; 951
                                                hold cells
global route                                    no overflow; 64 gcells at 100%, 2,338 at 90%
                                                or more; 130 hold cells; setup -7.0 ps after
                                                repair
detailed route                                  33 minutes, 0 markers, peak 22.8 GB
ECO stage                                       2 Vt swaps for setup, no cell added and no net
                                                routed again: setup 0.0 to +11.5 ps at SS, hold
                                                +6.5 ps at FF
==============================================  ===========================================

The run was stopped after its ECO stage, before fill and sign-off, once run 18's sign-off had
shown the drop under the clock taps and the power over the goal, which run 19 carries too; its
figures above are those of the stage logs and reports. Its global placement differs from run
18's (832 iterations to 310,111 um against 831 to 310,070 um), since the placer's routing
estimate reads the grid, so the two runs' global routes are not the same trial: the 64 full gcells agree with the trial on run 18's tree, and the gcells at
90% or more went up by 244 against the trial's 47.
