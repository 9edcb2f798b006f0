r19: release run, cut off
=========================

The first release run started at 01:52 UTC on 2026-12-21 from a fresh clone of
commit 214f730 with an empty ``build/``, as ``make signoff
SIGNOFF_FLAGS=--release`` followed by ``make handoff``. The machine was shut
down at about 02:15, during the top's sign-off, and every run on it ended with
it. The build folder and the log were lost with the machine, so this record
holds only what was read from the log while the run went on:

- ``mqe_bank``: ``SIGNOFF PASS mqe_bank: 30 passed`` with the release bars,
  its figures within the ``record`` check's bounds of r18's (setup +0.027 ns,
  hold +0.015 ns).
- ``mqe_engine``: the slack, electrical and corner checks had passed; the
  rest of its sign-off, the own checks and ``make handoff`` had not run.

Nothing of r19 is used as a figure elsewhere. The release was run again from
the same commit as r20 (``r20_release.rst``).
