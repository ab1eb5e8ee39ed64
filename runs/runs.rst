Runs
====

Each row is one run that decided something. WNS and TNS are setup at the slow
corner and hold is at the fast corner, in the flow's own mode (functional
clocks with ``scan_en`` free). Figures on ideal clocks are marked so. A dash
means the stage was not reached or the figure not taken.

========  =======  ========================  ===================  ========  ===============  ========  =================  ===============
Run       Commit   Stage                     WNS (ps)             TNS (ps)  Hold (ps)        Overflow  DRC count          Cell area (um2)
========  =======  ========================  ===================  ========  ===============  ========  =================  ===============
sizing    d8ef694  synthesis                 ―                    ―         ―                ―         ―                  ―
place-64  96a2737  placement                 -3.3, ideal clocks   -3.3      ―                0         ―                  ―
place-1   05d53ba  placement                 +16.5, ideal clocks  0         ―                0         ―                  8,407
cts-1     eb008a5  GDS                       -22.6 (extracted)    -102      -5.1 (fast)      0         0                  ―
isu       3be9e2b  GDS, whole sign-off       +5.7 (extracted)     0         +1.4 (fast)      0         0                  9,829
clean-1   9b48df5  GDS, whole sign-off       +6.6 (extracted)     0         -4.3 (fast)      0         0                  9,190
clean-2   9c6e76f  GDS, whole sign-off       -17.4 (extracted)    -56.7     -12.8 (slow)     0         0                  9,282
clean-3   38ba395  GDS, whole sign-off       +7.2 (extracted)     0         +1.5 (fast)      0         0                  9,288
eco1-dev  424d148  ECO route, not converged  ―                    ―         ―                ―         1,188 (router)     ―
clean-5   7d00350  ECO to GDS, sign-off      +12.6 (extracted)    0         +2.5 (fast)      0         0                  9,349
r20-1     59d8a30  GDS, whole sign-off       +8.6 (extracted)     0         +2.2 (fast)      0         0                  9,114
clean-6   5ea47c6  GDS, whole sign-off       +9.5 (eco stage)     0         +3.6 (eco stage) 0         0                  ―
clean-7   812289a  GDS, whole sign-off       +11.2 (extracted)    0         +2.4 (fast)      0         0                  9,210
clean-8   ee37c2c  GDS, whole sign-off       +10.5 (extracted)    0         +6.2 (fast)      0         0                  9,117
========  =======  ========================  ===================  ========  ===============  ========  =================  ===============

Records: ``sizing.rst`` (warps against cell count), ``place-1.rst`` (first
placement at 56 warps), ``bench-1.rst`` (bench, coverage and mutants), ``cts-1.rst`` (clock
tree and global route), ``route-2.rst`` (second pass: the whole sign-off of the
first routed design, its fixes, and the run ``isu`` from synthesis to GDS and
its whole sign-off), ``clean-1.rst`` (the loaded wakeup tail, the clock tree
and hold buffers, and the first rebuild from a clean checkout), ``clean-2.rst`` (the second
rebuild, with the fixes of the first), ``clean-3.rst`` (the third rebuild,
which passed every sign-off check, and the release run),
``eco1.rst`` (release 1.1 as an ECO on release 1.0's database: the trials of
run ``eco1-dev`` on run ``clean-3``'s database, run ``clean-4``, a fresh
clone that rebuilt release 1.0 and stopped in the ECO's route, and run
``clean-5``, a fresh clone that rebuilt release 1.0 and made the ECO to
SIGNOFF PASS; row ``clean-5`` gives release 1.1's figures, and release 1.0's
in that run equal row ``clean-3``),
``release-2.0.rst`` (release 2.0: run ``r20-1`` in the main checkout,
run ``clean-6``, a fresh clone started five times, and run ``clean-7``, the
fresh clone whose build is release 2.0; row ``clean-6`` gives the ECO
stage's figures, since its sign-off was stopped before its report),
``release-2.1.rst`` (release 2.1: the bench before and after the change to
the pipe flags, and run ``clean-8``, the fresh clone whose build is release
2.1),
``signoff.csv`` (sign-off's own record of its runs).
