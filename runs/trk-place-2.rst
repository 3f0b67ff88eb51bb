trk-place-2: access to the side banks
=====================================

This run routed the placed partition (10,768 cells) in detail as a trial, to
prove access to the side banks' Metal2 pins. Global routing left no overflow,
the detailed route ended with no violations and the wiring check found no
fault. All 340 connected signal pins of each bank were reached. The
floorplan with banks on end therefore stands, and the trial route is now a
step of the access check.
