Release 1.1: make signoff of the four levels
============================================

``make signoff THREADS=8 RECORD=1`` of commit ``f833654`` in a clean clone
with an empty ``build/``, a copy of the locked limits beside it, and the
normal environment of the machine, run once from start to end: started
07:00 UTC, ended 12:48 UTC (5 h 48 min). Every step of the four levels passed: ``signoff: 42 passed, 0 failed``.

Layout stages
-------------

Each stage of revision A ran with the thread count of run r6, and each ECO
with 4 threads. The syntheses and cut netlists of the three ECOs ran beside
revision A's flow (07:00 to 07:06). Ended is the time of the stage's stamp
or status file.

===================  ========  ============  =======================================
stage                threads   ended (UTC)   result
===================  ========  ============  =======================================
``make final``       7         08:57         flow of run r6, 1 h 57 min
``make eco``         14        09:38         ECO round, 41 min
``make eco-fix``     8         10:04         load fix, 26 min: revision A
``make revb-eco``    4         10:55         revision B's ECO, 51 min
``make reva1-eco``   4         11:25         revision A1's ECO and setup fix, 81 min,
                                             beside revision B's
``make revb1-eco``   4         12:15         revision B1's ECO and setup fix, 80 min,
                                             on revision B once written
===================  ========  ============  =======================================

MD5 sums of each stage's results (``make stage-md5``, run on the release
run's ``build/`` after it ended). ``6_final.def`` is summed without date
lines; the final databases' DEFs of this flow carry none, so the sum is that
of the whole file. The ECOs' intermediate variants keep only a database.

::

    stage                  netlist                            def_without_date                   odb
    base                   019654ba1946c5f1a28ef5b979d5b4eb   cab3b466305459484fdb1cd3d41814af   412d2f2e1e0cd8a350ce7cec5cf940e7
    eco                    56ef9f8adba806508dc2db528973a0b8   bbede38ad9876998ccf4c4cc0ba0c2c7   09ae7422fa4f117a7bfd006400b757c0
    eco_fix                18e9ee260328d48839505b36a264e821   e65735591c4fd1632c338ced48deb9cc   ac44a768b052e2c6052c887b7d7a1ab2
    revb                   639ce57e3d6d4058f4dce19ca3a792b1   7237b85be0db097c079d432071c934da   736a876897ce872a3e1d5d4cf8f56597
    reva1                  76f926ef84015c0cf7058a9b546e8c9f   abeeb199dac59594abc1fb3de632da89   a29abef49e7b32649c890be853b5b919
    revb1                  d5a9e4cc8a1546a61824c06f164e4120   90ca2e7069694e205d18b97dba1d25d4   fc48ed8e516e947d4f8f3722ad07a2c5
    reva1_eco              -                                  -                                  23c7d489dc5f40e913a1c0a418e5d7a7
    revb1_eco              -                                  -                                  d5a07d5e7eac316bfa030bc03e8311bf

    synthesis              netlist
    flow                   57b8d527066369e30e5b266cd0911328
    flow-revb-synth        dc0fc4e3e33fdaa392891c41358bed52
    flow-reva1-synth       2786c96ae0a10c88512c0ff6977e88b5
    flow-revb1-synth       f05faf75ed028b65f61fd40b02197d61

Compared with earlier runs:

- Revision A's three stages have the netlists of release 1.0's run (commit
  ``568a792``): ``6_final.v`` of ``base``, ``eco`` and ``eco_fix`` compared
  by MD5 with that run's build.
- Revision B has the netlist, DEF and database of release 1.0's revision B.
- Revision A1 has the netlist, DEF and database of the development level
  ``reva1f``, and revision B1 those of ``revb1f``: the sums of ``reva1`` and
  ``revb1`` above are those that ``runs/cut_release_eco.rst`` gives for the
  two development levels (section "Final patch, signed off"). The figures of
  those levels' runs therefore stand for the release levels too.

Revision A
----------

::

    SIGNOFF OPEN ubd (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

Open only on the rows of ``signoff/pending``: release 1.0 fails the bench
runs ``review`` (23 cycles) and ``starts`` (25 cycles in the first failing
beat), and the tool measures coverage, mutants and the netlists' bench only
when every run passes. Every layout check passed, lock included. The own
checks (placement, clock leaves, TopMetal2, scan shift, reset) and their four
reject tests passed, and ``make check-views`` gave ``check_views:
build/views/ubd, all passed``.

Revision B
----------

::

    SIGNOFF OPEN ubd_revb (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

Open on the same rows as revision A. Its own checks, verdict loop
(+0.418 ns on ``track_onu``) and ``check_views: build/views/ubd_revb, all
passed``.

Revisions A1 and B1
-------------------

A1 and B1 have the verdicts of the development levels ``reva1f`` and
``revb1f``, whose files they equal by MD5 (``runs/cut_release_eco.rst``,
section "Final patch, signed off")::

    SIGNOFF PASS ubd_reva1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ubd_revb1: 30 passed; not applicable: rebuilt, levels, faults, record

Their release runs (``--release``) in ``make signoff`` of commit
``88cfc32`` on the development levels read ``SIGNOFF PASS ubd_reva1: 30
passed; not applicable: lock, rebuilt, levels, faults`` and the same for
``ubd_revb1``, in a clone with no lock beside it (same record, section "make
signoff on the development levels").

Totals
------

::

    signoff: 42 passed, 0 failed

Among the 42 steps are, for A1 and for B1, the sign-off run, the release run,
the netlist trace against the level's RTL, the five own checks, the verdict
loop and the views. A step passes when its command exits with status 0, which
revision A's sign-off did with ``SIGNOFF OPEN``, so the total shows no
verdict.

Verdict loop
------------

``scripts/revb_reserve.tcl`` on each fixed level's final database with its
sign-off run's slow-corner SPEF, as a step of the run:

==============  ==========================  ==========================
level           through the loop (ns)       release 1.0 (ns)
==============  ==========================  ==========================
A1              +0.853 (``track_size``)     +0.853 (revision A)
B1              +0.418 (``track_onu``)      +0.418 (revision B)
==============  ==========================  ==========================

The tracker's verdict loop stays in one cycle on both. A1's 0.853 ns is
short of the plan's 1.2 ns reserve, as revision A's.

Not shown
---------

- The run's own verdict lines for ``ubd_reva1`` and ``ubd_revb1``, with and
  without ``--release``, are not quoted here, and the run's reports are no
  longer available. The verdicts above are those of the development levels.
- The Liberty models written by the run were read back (the views steps of
  A1 and B1 are among the 42) but not compared arc by arc with the
  development models. The databases are identical by MD5.
