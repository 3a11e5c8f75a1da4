.. ============================================================================
.. H8_release12.rst
.. Record of run H8, release 1.2 from synthesis on a new machine
.. ============================================================================

===================================================
Run H8: release 1.2 from synthesis on a new machine
===================================================

Run H8 lays out the design of the main line at commit 3ed0cfd, whose RTL,
constraints, flow scripts, Makefile and sign-off configurations equal
those of commit f973501 (run H7); the commits between them change only
documents, run records and the layout picture. Run H7's databases went
with the machine that made them, so run H8 starts from synthesis. The
figures at 6.90 ns are the 145 MHz grade's, on the sign-off's extraction
where so marked.

1. Start
========

In a clean clone of commit 3ed0cfd with an empty home, ``make signoff
RECORD=--record THREADS=12 SIGNOFF_STAGGER=1800`` started at 05:55 on
2026-12-28. Not yet ended.
