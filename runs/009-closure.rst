Closure of both levels
======================

Top run 7 passed sign-off, but two of the project's own checks failed on it.
The tiles' clock stepped by up to 40.4 ps at SS from one tile to the next,
against the 30 ps that the tile's input hold budget credits. The flat-timing
check read -3.8 ps of hold at FF on the splitter inputs where sign-off read
+5.9 ps. This record covers the runs that closed both, and the thin margins
that top run 7 left. The tile is unchanged (run 21). Top runs 8 to 18 were
each laid out from top run 7's netlist on tile run 21's views, two at a time
in separate work folders, and judged by ``signoff run signoff/parser.toml
--only slack``. Top run 17's scripts were committed as ``14833d6``, and
``make signoff`` in a clean checkout of that commit rebuilt both levels
(the top's DEF equal to run 17's byte for byte) and signed them off in full.

Splitter input reference
------------------------

Sign-off times each corner alone and counts the splitter budgets from the
top register nearest that corner's mean arrival. The flat-timing check
instead moved its flat reading by the difference between the top's mean and
the mean over every register, tiles included. The flow took a third
reference, the register nearest the mean at both corners at once, and padded
the inputs for 10 ps more hold to make up for it.

Rebuilt from an empty build folder, top run 7 gave the same figures as
before. On it, the flat check with the reference register moved to the top's
own read +5.3 ps against sign-off's +5.9 ps. The rest of the gap was the
parasitics: with the flow's SPEF the check read win_data[147] 1.4 ps above
sign-off, and with sign-off's own SPEF of the top it read 0.31 ps against
0.29 ps. The router's extraction counts 11% more wire capacitance than
sign-off's in the median over all nets (1.110), and 0.982 when a wire's
surroundings are taken one layer deep.

The output side showed a second cause. With the reference register moved by
a shift of arrival times, the result outputs read -3.4 ps of setup at SS
against +54 ps at sign-off, because pessimism removal applies between the
result register and the reference register, and a shift cannot carry it.
The check now sets every port delay again from the top's own reference
register and reads sign-off's parasitics of each level, so that its port
paths are sign-off's. It reads the result outputs about 30 ps below sign-off
at SS (+24.6 ps against +54.0 ps on top run 17). That gap is not explained
and is on the safe side.

In the flow, the inputs' minimum delay is now moved by the fast corner's
reference against the two-corner one, and the routed repair hands its
extraction to the timer (``-for_timing``). Before that, the constraints picked
their reference on placement estimates even after routing, which is why top
runs 9 to 12 missed: the repair padded to a margin against a register 12 ps
away from the one that sign-off takes.

Tile clock step
---------------

Each trunk stage of the tile spine takes about 47 ps at SS. A step cell ahead
of the leaf of the second tile in each of the first three pairs splits it in
two. ``BUFx2`` (top run 8) made the steps 27.2 ps and 20.6 ps at SS, and
``BUFx4f`` and ``BUFx3`` (top runs 9 and 10) made them more even. ``BUFx4f``
stayed. On top run 17 the figures check reads:

.. list-table::
   :header-rows: 1

   * - corner
     - tile means, tile 0 to tile 7 (ps)
     - largest step
     - budget
   * - SS
     - 330.4, 354.4, 379.2, 400.7, 427.0, 450.9, 473.4, 473.2
     - 26.3 ps (tiles 3 to 4)
     - 30 ps
   * - TT
     - 250.8, 270.1, 290.9, 307.7, 329.9, 349.0, 369.5, 369.2
     - 22.2 ps (tiles 3 to 4)
     - 30 ps
   * - FF
     - 208.8, 225.0, 243.5, 257.4, 277.5, 293.4, 312.7, 312.4
     - 20.0 ps (tiles 3 to 4)
     - 30 ps

Flat hold between tiles rose from at least 26.7 ps to at least 31.8 ps at FF,
and setup between tiles stays above 161 ps at SS.

Shift paths across the register tree
------------------------------------

Top run 7's worst hold, +2.1 ps at FF in shift mode, ran from
``u_aligner.g_delay[2].line[3][10]`` straight into the scan input of
``u_aligner.g_delay[3].line[1][4]``. The two flops hang on leaves under
different branches of the tree (``clkbuf_2_0_0_clk`` and
``clkbuf_2_1_0_clk``), 45 ps apart late against early. The top's chains had
been stitched by placement alone. They are now regrouped by clock leaf after
the tree, as the tile's are: 142 shift paths between leaves instead of 2,715.

The same branches also meet on the delay lines' own paths. Top run 16 missed
hold by 1.2 ps at sign-off from ``u_aligner.g_delay[0].line[14][2]`` to
``line[15][2]``, where the flow had read +4.2 ps. Register paths are now padded
to 8 ps after routing, and the splitter and core scan inputs, whose routed
timing comes within a picosecond of sign-off's, to a margin of their own of
4 ps.

Runs
----

Sign-off slack is at SS for setup and FF for hold, in ps, and the splitter
figures are the worst over ``win_*``.

.. list-table::
   :header-rows: 1

   * - top run
     - change
     - setup
     - hold
     - splitter hold at FF
     - splitter setup at SS
   * - 7
     - as released before
     - +11.3
     - +2.1 (aligner shift path)
     - +5.9
     - +11.3
   * - 8
     - ``BUFx2`` step cells, input hold from the fast reference, chains by leaf
     - +17.1
     - +0.3
     - +0.3
     - +17.8
   * - 9, 10
     - ``BUFx4f`` and ``BUFx3`` step cells, 4 ps input margin
     - +15.8, +15.9
     - -0.2, -1.5
     - -0.2, -0.6
     - +15.8, +16.6
   * - 11, 12
     - routed extraction one layer deep, 4 and 6 ps input margin
     - +13.5, +14.0
     - +1.0, +2.7
     - +1.0, +3.1
     - +13.5, +14.0
   * - 13, 14
     - extraction handed to the timer, one layer deep and as before
     - +4.3, +7.2
     - +3.9, +4.4
     - +9.3, +8.3
     - +4.3, +7.2
   * - 15, 16
     - 0 and 2 ps input margin
     - +11.8, +6.1
     - -1.2 (delay line), +4.5
     - +4.2, +6.1
     - +11.8, +6.1
   * - 17, 18
     - register paths padded to 8 ps, 4 and 2 ps input margin
     - +6.9, +9.0
     - +4.0, +2.5
     - +5.8, +3.4
     - +6.9, +9.0

Top run 17 went into the whole sign-off. It passes 29 checks with setup
+6.9 ps at SS and hold +4.0 ps at FF in both modes, on a path from tile 0's
result into the aligner. The first tile's results are the earliest into the
aligner, whose registers are held behind the last tiles.

Flat check against sign-off
---------------------------

Worst hold of each splitter input group, in ps, the same in both modes. On
top run 7 the check read the whole splitter group only.

.. list-table::
   :header-rows: 1

   * - layout
     - reading
     - ``win_valid`` FF
     - ``win_data`` FF
     - ``win_meta`` FF
     - ``win_valid`` SS
     - ``win_data`` SS
     - ``win_meta`` SS
   * - top run 7
     - flat check as it was
     - -3.8 (all three)
     -
     -
     -
     -
     -
   * - top run 7
     - sign-off
     -
     - +5.9
     -
     -
     -
     -
   * - top run 17
     - flat check
     - +6.9
     - +5.9
     - +6.0
     - +36.5
     - +34.4
     - +35.5
   * - top run 17
     - sign-off
     - +6.8
     - +5.8
     - +6.0
     - +36.5
     - +34.4
     - +35.5

The flat check on top run 17 passes all 16 groups in ``func`` and all 20 in
``shift``. Its thinnest hold is +2.6 ps at FF from tile 0's results into the
aligner, where sign-off on the tile's Liberty view reads +4.0 ps. Between
tiles it reads at least +31.8 ps of hold at FF and +161.4 ps of setup at SS.

Sign-off of top run 17::

    PASS  slack        36 of 36 items passed, 272 s
    PASS  clocks       16 of 16 items passed, 620 s
    PASS  ir           2 of 2 items passed, 814 s
    PASS  drc          3 of 3 items passed, 2878 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=236.9 period_ns=0.678 setup_slack_ns=0.006885 hold_slack_ns=0.004009 ...
    SIGNOFF PASS parser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not done
--------

- The result outputs read about 30 ps less setup at SS in the flat check than
  at sign-off, on the same reference register and parasitics. The cause was
  not found.
- The flow's routed timing reads register paths between branches of the
  register tree up to 5.4 ps better than sign-off (top run 16), so the 8 ps
  margin on them is measured rather than derived. The splitter inputs' margin
  is the flow's own 4 ps, and sign-off reads +5.8 ps.
- The splitter inputs' setup at SS dropped from +11.3 ps to +6.9 ps for the
  wider hold margin.
- Top runs 8 to 18 were judged on slack alone. DRC, LVS, IR and the function
  checks ran only on top run 17.
