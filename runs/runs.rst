Runs
====

One row for each run that decided something. Slack figures are at the SS
corner in the ``func`` mode with placement parasitics, 30 ps uncertainty
and 5% derates; the SRAM timing rests on a typical-only view with a 10%
derate, so every figure that depends on it is an estimate.

=======  =======  ========================  ========  ========  =========  ========  =======  ==========
Run      Commit   Stage reached             WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Area (um2)
=======  =======  ========================  ========  ========  =========  ========  =======  ==========
bench-1  959cae1  testbench, 11 runs        n/a       n/a       n/a        n/a       n/a      n/a
place-1  31d1d63  placed, no timing repair  -1.517    -807.3    -0.005     not run   not run  49,760
=======  =======  ========================  ========  ========  =========  ========  =======  ==========

Area is the placed standard cells and macros. Hold is the worst hold slack
with ideal clocks, before any clock tree.
