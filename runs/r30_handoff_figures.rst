=====================================================================
R30 Release 1.7 hand-off figures: make signoff of both grades again
=====================================================================

The integration notes still gave figures of runs R14 and R22 (releases 1.0
and 1.5) for the link margins between slices, the clock insertion delays,
the scan chains, the views' agreement, the static drop and the power
budget. Run R29's builds were gone, so this run built both grades again
and read those figures from the new builds.

Two runs of ``make signoff SIGNOFF_FLAGS=--record`` at commit ``462e655``,
one for each grade, each in a clean checkout with an empty home and build
folder, ran side by side with six sign-off cores each: 94 minutes at
1.125 GHz and 90 at 1.2 GHz. ``make doc-link-figures`` then read the link
figures from each run's sign-off timing. Commit ``462e655`` differs from
release 1.7 (``d11bb48``) in documents and in two comments of the
reference model only, so both grades were laid out from the same design,
constraint and flow files.

1 Outcome
=========

Both runs ended as R29 did: SIGNOFF OPEN at each level with the power goal
the only open item (and at the top ``levels``, which carries the tile's
verdict), and 36 of 36 own checks passed. Every figure that ``--record``
wrote to ``runs/signoff.csv`` equals R29's, so the file is unchanged, and
every result line of the own checks equals the lines of R29's excerpts
(``runs/signoff/own_checks.txt`` and ``own_checks_1200.txt``).

2 Figures read for the integration notes
========================================

The excerpts are ``runs/signoff/handoff_figures.txt`` and
``handoff_figures_1200.txt``. Times are in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.2 GHz
   * - broadcast link, left for the wire and the skew, SS
     - 312.3
     - 251.7
   * - broadcast link, lag allowed beyond the wire's minimum delay, FF
     - 87.2
     - 88.6
   * - ring link, left for the wire and the skew, SS, at least
     - 19,311.4
     - 18,144.7
   * - ring link, lag allowed, FF
     - 98.9
     - 112.1
   * - ``clk`` insertion, earliest to latest register, SS
     - 346.4 to 457.8
     - 392.8 to 484.2
   * - ``clk`` insertion, FF
     - 209.3 to 286.7
     - 236.7 to 295.9
   * - ``ring_clk`` insertion, SS
     - 105.0 to 119.5
     - 75.0 to 100.7
   * - ``ring_clk`` insertion, FF
     - 61.1 to 69.9
     - 45.0 to 60.7
   * - views against the routed slice, outputs at 10 fF
     - within 0.95, at most 0.07 optimistic
     - within 1.23, at most 0.23 optimistic
   * - tiles in the gate-level slice at TT
     - 12.20 to 12.73 mW
     - 13.30 to 13.92 mW
   * - gate level against sign-off: tiles' activity, tiles' loads, top
     - -0.06, -7.09, +0.13 mW
     - -0.41, -7.50, +0.18 mW
   * - scan flops of the slice, tile chains of 352 or 353 flops
     - 48,507
     - 48,507

3 Failed and repeated runs
==========================

A first pair of runs, at a commit that had also changed a comment in the
slice bench, ended in SIGNOFF FAIL at the tile: the bench is a locked
file, and the sign-off command's ``lock`` check found it changed. The
comment was taken out of that commit, and both runs started
again from clean checkouts.

4 Not run here
==============

``make metal-signoff`` was not run again; the metal-only trial's figures
stay R29's.
