.. ----------------------------------------------------------------------
.. eco2-2.rst: ECO 2 stage with clean joins and cuts
.. ----------------------------------------------------------------------

==============
ECO 2 (eco2-2)
==============

Run eco2-2 made ECO 2's metal-only stage pass the level's sign-off. It
ran ``make eco2`` at four threads on a copy of run spares-1's database
(final DEF MD5 ba946a31, release 1.5's) in a development clone at the
commits that carry its fixes (1906a14 and fcf5364), then ``make
gds-eco2``, the level's sign-off with the record written, and every own
check of the top on the result.

1 Causes and fixes
==================

Run eco2-1 failed routing and DRC at 12 places of the change's own
wiring (runs/eco2-1.rst, section 3). Each place was read in the final
DEF and the route session's markers.

At six join pins the router reached the kept pin with an access via of
its own, 40 to 90 nm from the net's Via1 there, and the stage accepted
the cut short between the two as part of the join. At
``u_encoder/reverse_copy``'s reset pin the two vias stood 0.24 um apart
in x, which broke the Via1 and Metal2 spacing. The final phase now
replaces an access via on the join pin within 0.5 um of the net's own
Via1 by a Metal2 jog onto that via, and leaves out a jog that the
temporary net already runs. The first try of this rule drew a jog twice
on ``u_bcast/net11584``, and the flat-timing check then found the net's
driver only partly annotated. The route session accepts a cut or spacing marker between
a temporary net and its own net only on the join pin (its box grown by
0.6 um). A metal short between them is accepted anywhere, since the two
become one net.

Three nets kept only their driver after the cut and were left with a
lone Via1 on it. Two tie nets lost the Metal2 patch of a stacked via
that stayed, because the branch search reached the patch from the cut
side. scripts/def_cut_pins.py now removes the whole wire of a net that
keeps one pin, and keeps a patch whose origin is a via or wire end on
its layer that stays.

With these rules, the spare check on the first database failed its pin
rule:

.. code-block:: text

   FAIL  pins      3 of 2536 signal pins under another net's Metal1 or Metal2
                   spare_c01_dlygate4sd3_1_a/A under Metal2 wire of net u_ahb/_0767_
                   spare_c05_mux2_1_a/A1 under Metal2 wire of net u_ahb/eco2_no_word_read
                   spare_c15_xor2_1_a/B under Metal2 wire of net u_ahb/eco2_register_read_3

The route covered only the open pins of free spares, and these three
are tied inputs. The route now covers every signal pin of a free spare
(4,757 rectangles against 2,589). The flat-timing check also counted the
tie net ``spare_c01_tie_f``, whose loads are all used and which has no
wire, as a loaded driver without parasitics. It now counts only load
pins.

2 Figures
=========

The figures of the stage and of the level's sign-off are below, against
run eco2-1.

==============================  ========================  ========================
Figure                          eco2-1                    eco2-2
==============================  ========================  ========================
route tries                     5 (2 covered, 2 crowded)  6 (2 covered, 3 crowded)
stage time at 4 threads         about 40 min              37 min
markers at the joins            43, all accepted          44, 8 access vias merged
spares used, cells added        23, 0                     23, 0
nets rerouted                   56                        56
routing check                   13 faults                 0
DRC deck                        16 markers                0
spare check                     not run                   PASS (23 used)
setup at slow / hold at fast    not signed off            +0.208 / +0.0091 ns
final DEF MD5                   d7c9c298                  e2f52756
==============================  ========================  ========================

The sign-off, with the record written to runs/signoff.csv:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 413 s
   PASS  drc          ... ran 862 KLayout rules
   PASS  frozen       10 of 10 items passed (base_layers, clock_tree, TopMetal1, TopMetal2, TopVia1, TopVia2: 0 changes)
   PASS  goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 56 (at most 56)
   SIGNOFF PASS vsa_top_eco2: 30 passed; not applicable: lock, rebuilt, faults, record

The nine own checks of the top passed on that database with the
sign-off's extraction, and beside them the spare check with the 23 used
spares counted out, the strict antenna deck (10 gate shapes over 200, 0
over 220) and ``make check-gds-xor`` (differences on Metal1 to Metal5
and Via1 to Via4 only). ``make check-spares-used-bad`` failed on its two
bad inputs as required: a list with one free spare added (FAIL used) and
no list (FAIL ties, FAIL pins). ``make check-gds-xor-bad`` failed on
Activ as required.

3 What is open
==============

- The LINK_ERRORS clear is the top's worst setup path at slow
  (+0.208 ns against release 1.5's +0.406 ns), from u_ahb/part_wait
  through access_start's buffer tree, the read start AND of c01 and the
  index AND of c26, about 160 um south, back to c01's a21o.
- With the used spares counted out, 11 clusters lack a kind and 7,921
  of 17,984 logic cells lie beyond 200 um of a complete cluster (worst
  1,040 um). The spare check reports this figure and does not judge it.
- Tie wires of release 1.5 still cross their own spares' pins at seven
  spares, which the stage avoids by trying again.
- The stage's second run is release 1.6's clean build (run release-8),
  which gave the same final DEF (e2f52756) at eight threads.
