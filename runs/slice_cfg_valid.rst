cfg_valid's budget in the grade and derivative slice sign-off
=============================================================

The sign-off configurations of ``msc_slice_1200`` and ``msc_slice_x4`` hold
``cfg_valid`` to the outside budget that the rebudget gave it, with a
``[[timing.port]]`` entry like those of the other interface groups: 485 ps in
the grade and 515 ps in the derivative, the values of
``constraints/msc_slice_1200.func.sdc`` and
``constraints/msc_slice_x4.func.sdc``. Before that entry (release 1.5 record
run and earlier) ``cfg_valid`` was judged only against the ``"*"`` floor,
440 ps in the grade and 490 ps in the derivative. No constraint, RTL or
layout changed.

Run
---

``signoff run signoff/msc_slice_1200.toml -j 12`` and then
``signoff run signoff/msc_slice_x4.toml -j 12``, in a checkout of
``232f2d7`` (the commit that adds the two entries) with a new build folder.
The layouts were rebuilt from the committed sources with ``make
flow-msc_slice_1200 flow-msc_slice_x4`` and are the released ones: routed
DEF sha256 ``249336ba...`` (grade slice, as in release 1.4) and
``1da316ed...`` (derivative slice, as in the release 1.5 record run).

================  ========  =========  ===========  ==========  ==============  =======
level             verdict   passed     setup (ps)   hold (ps)   cfg_valid SS    minutes
================  ========  =========  ===========  ==========  ==============  =======
msc_slice_1200    PASS      30         +8.9         +3.5        +128.5 ps       29
msc_slice_x4      PASS      30         +4.8         +4.3        +169.0 ps       31
================  ========  =========  ===========  ==========  ==============  =======

Setup is at SS and hold at FF, the run's ``setup_slack_ns`` and
``hold_slack_ns``; they equal the release 1.5 record run's. "cfg_valid SS" is
the setup slack at SS of the one path from ``cfg_valid`` (to
``u_cfg.in_valid``), read from ``timing/func/SS/sta.tsv`` of each run, with
its input delay at the entry's budget (0.485 and 0.515 ns in the same file).
Not applicable at both levels: frozen, antenna, rebuilt, levels.

Excerpt of the grade slice's run::

    PASS  sdc          20 of 20 items passed, 1482 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS msc_slice_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and of the derivative slice's::

    PASS  sdc          20 of 20 items passed, 1348 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS msc_slice_x4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ``sdc`` check's item ``unmatched`` read "0 tighter limits bind nothing"
at both levels, so the new entries match a port. The tops were not run
again: their configurations and views did not change.
