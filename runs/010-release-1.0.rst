Release 1.0
===========

Release 1.0 is the layout of commit ``14833d6``: tile run 21 and top run 17.
Its sign-off ran twice from clean checkouts, each with its own empty build
folder, and nothing was open either time.

``make signoff`` at ``14833d6`` synthesized and laid out both levels, ran the
whole sign-off of each with ``--record``, then the project's own checks and
the hand-off. The top's DEF equalled that of top run 17 byte for byte::

    SIGNOFF PASS parse_stage: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS parser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: 0 of 4 runs failed
    build/handoff/MANIFEST.tsv: 26 files of parse_stage, parser at 14833d6-dirty

The own checks were the floorplan and scan targets of both levels (9 and 7
items), scan shift through all 77 chains, the four-state check of both levels,
flat timing in both modes at SS and FF, and the clock and SLVT figures of both
levels at SS, TT and FF. All passed. The manifest names the checkout as dirty
because ``--record`` had just rewritten ``runs/signoff.csv``, which commit
``8b396ce`` then took in, with ``signoff/pending`` emptied.

``signoff run signoff/NAME.toml --release`` then ran for each level, tile
first, in a clean checkout of ``8b396ce`` with its layouts rebuilt::

    SIGNOFF PASS parse_stage: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS parser: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... power_mw=236.9 period_ns=0.678 setup_slack_ns=0.006885 hold_slack_ns=0.004009 ...

The record check passed at both levels, so the release runs' figures lie
within 2% of those that ``make signoff`` recorded.

Not run, and why:

- The release runs judge sign-off only; the own checks ran in the
  ``make signoff`` run on the same layouts.
- frozen and rebuilt have nothing listed, antenna does not apply to ASAP7,
  and no ``[[fault]]`` is listed, so those checks were not applicable.
- The DRC deck runs on the windows that sign-off samples, not on the whole
  GDS.
- No chip-level check: the block's insertion delay, bumps and drop are handed
  to integration in the integration notes.

CI, ``.ci/run`` from a clean clone of ``cc87148`` with an empty HOME, passed
in 33 minutes while the top's release run used six cores of the same machine.
