r02: router violations on fixed shapes
======================================

The committed flow (r01) routed the bank with 2,503 violations left, all on
shapes that no router can move:

.. code-block:: text

   Viol/Layer          M1     M2     M4
   eolKeepOut           0      4      0
   Metal Spacing        0      0      3
   Short             1248   1248      0

Cause
-----

The shorts are the M1 and M2 followpin rails in the way columns. Rows were
cut with no side halo, so each column row ended exactly on the counter
macro's west edge (x = 23.544 um in column 0), and so did its rails. The
SRAM's obstruction covers M1 to M4 over the whole macro, and a rail that
touches it is a short (markers from 23.543 to 23.545 um on every rail of
every column).

The four end-of-line markers sit at the key macros' lower corners (for
example 16.936 to 16.956 um at y = 69.12 um). The rail on the row edge at
69.12 um started 0.020 um east of the macro, inside the 0.025 um M2 keep-out
that the corner is checked against.

The three M4 spacing markers lie between the back-to-back macros, at
x = 40.264, 80.332 and 120.400 um. The gap there was 0.020 um, but the
obstruction is wide metal and the M4 spacing table asks for 0.072 um.

Fix
---

* The counter macros move one site west (0.054 um), so the back-to-back gap
  is 0.074 um. The columns shrink from 6.608 to 6.554 um.
* ``tapcell`` cuts the rows with a side halo of one site, so the rows and
  their rails end 0.054 um or more from every macro side. Each column row now
  runs from 17.010 to 23.436 um in column 0.
* Hold is repaired on the global routes with 20 ps in hand instead of 10,
  because r01 kept only 4.9 ps at FF after extraction.

Result
------

======================== ========= =========
Figure                   r01       r02
======================== ========= =========
router violations        2,503     0
setup at SS, extracted   +9.8 ps   +9.2 ps
hold at FF, extracted    +4.9 ps   +10.5 ps
overflow before repair   48        41
overflow after repair    51        75
cells after routing      36,250    39,974
======================== ========= =========

The router still flags 1,314 markers among cells and fixed shapes that it
does not count (DRT-9916), as in r01. They are not in the sign-off GDS, where
the SRAM is an empty black box.
