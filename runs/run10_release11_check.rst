Run 10: release 1.1 from a clean checkout of its own commit
===========================================================

Run 10 took a clean clone of commit 7952399, the commit that records run 9,
into an empty build folder and ran ``make signoff NUM_CORES=8`` without the
record option, so that each record check compared the run with the rows that
run 9 wrote into ``runs/signoff.csv``. It then ran
``signoff run signoff/binner_chunk_wait.toml --release -j 8 --out
build/so_release`` on the same build. ``make signoff`` took 85 minutes (17:25
to 18:50 UTC), with a CI run beside it on the same machine, and ended with
status 0.

Both routed databases equal run 9's: ``build/flow/results/6_final.def``
3e5d1527... (release 1.0, the digest of ``eco/chunk_wait/start.sha256``) and
``build/eco/chunk_wait/flow/results/6_final.def`` a32e760f... (release 1.1).

Verdicts::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna, levels
    PASS own-checks
    PASS  frozen       5 of 5 items passed, 362 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS binner_chunk_wait: 31 passed; not applicable: antenna, levels, faults
    PASS eco-abstract: build/eco/chunk_wait/views/binner.lef equals the release's views/binner.lef
    PASS own-checks

Own power check, release 1.0 and release 1.1::

    workload      29.847    18.837    11.010  1.000
    quarter        9.660     5.756     3.904  0.355    0.4
    idle           2.643     1.289     1.354  0.123   0.15

    workload      29.852    18.837    11.015  1.000
    quarter        9.663     5.756     3.907  0.355    0.4
    idle           2.647     1.289     1.357  0.123   0.15

Setup and hold are those of run 9: +40.1 ps and +9.6 ps for release 1.0,
+37.2 ps and +9.6 ps for release 1.1.

Release bars on the change::

    PASS  frozen       5 of 5 items passed, 262 s
    PASS  slack        36 of 36 items passed, 318 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS binner_chunk_wait: 31 passed; not applicable: antenna, levels, faults

As in run 9, the chunk-wait configuration lists no ``[[fault]]``; release
1.0's configuration planted its three faults in the same ``make signoff``.

CI (``.ci/run`` with an empty environment, in a clean clone of commit 3a2b834,
whose steps run in three groups side by side) passed all 10 steps in 484 s,
alone on the machine; the longest group was the layout steps (484 s), with the
patched copy's bench in 286 s and the bench group in 214 s.
