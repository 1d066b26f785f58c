=====================================
Flavour-swap ECO on extracted parasitics
=====================================

1 Cause
-------

Run 10 missed setup by 39.5 ps at SS on extracted parasitics, although its
route stage had repaired the design to -3.3 ps on global-route parasitics.
The first ECO (run 8) repaired with buffering and resizing on the routed
database. The nets that it changed got placement estimates, its hold
buffers were sized on them, and setup fell to -619.7 ps.

2 Fix
-----

The ECO stage (``make eco``, part of ``make signoff``) now reads the final
database with its extracted SPEF at every corner and only swaps cells
between the L and SL flavours, which share footprint and pins, so the
routing and the parasitics stay exact. Every L cell on a path below 5 ps
(``ECO_SETUP_MARGIN``) is swapped, one round at a time, and clock-tree cells
keep their flavour. Swaps on paths that then miss hold are taken back, and
the stage stops with an error on any change other than a flavour swap.
``repair_timing -sequence vt_swap`` was tried first and crashed in the
global router's callback (``grt::GlobalRouter::addDirtyNet``) on a database
read without global routes, so the swaps are scripted.

3 Result on run 10
------------------

The stage was run on run 10's final database in a scratch folder. Its log
lines are below.

::

  worst slack max -39.46
  worst slack min -8.80
  tns max -706.23
  ECO round 1: 449 L cells on paths below 5 ps
  ECO round 2: 13 L cells on paths below 5 ps
  ECO round 3: 0 L cells on paths below 5 ps
  ECO flavour swaps: 462
  worst slack max -13.50
  worst slack min -8.80
  tns max -220.69

The paths left at -13.5 ps hold no L cell, so a swap cannot close them. The
hold miss is untouched, since a swap never adds delay. The ECO's own slack
uses the flow's three-corner session and not sign-off's one corner a
session, so sign-off's figure on the ECO's views decides.
