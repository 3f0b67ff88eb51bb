Layout runs
===========

``runs.csv`` has one row for each run and level: the stage reached, the
worst setup slack and its total at the slow corner, the worst hold slack, the
global routing overflow, the violations left by a trial detailed route, the
standard-cell area and the commit. A commit marked ``+wt`` had uncommitted
changes in the working tree. Each run that decided something has a page of
its own here.
