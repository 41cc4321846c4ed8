e01: the release 1.1 ECO on the release 1.0 database
====================================================

Run e01 built the ECO of release 1.1 (broadcast write and id 0xC0B2) on a
rebuild of release 1.0 in the working tree, and judged each attempt with
sign-off's layout, logic and timing checks on ``signoff/corvo_bfw_eco.toml``
(``--only``, without the function checks, which wait for the bench). The
base came out of ``make layout`` equal to run v1's: the synthesized
netlist, final DEF, final netlist and SPEF byte for byte, and the GDS in
every shape (KLayout's layout comparison), with only its time stamps new.

Changed logic as synthesized
----------------------------

``scripts/eco_plan.py`` paired the 15,337 registers of the copy's netlist
with the base's by name and found three whose next state differs on 16,384
random states, all in ``u_ring``::

    eco_plan: 3 registers with a changed next state: u_ring.ring_out_data[0] u_ring.ring_out_data[1] u_ring.serve_packet

The copy's synthesis rebuilt the read multiplexer of the two id bits
differently from the base's, so their new fan-in down to nets the base
already has was large: 18 gates over 42 base nets, which mapped onto 38
spares (9 of the 20 AO22s, in 9 clusters, up to 118 um from the ring
node). The final plan keeps the old next states of the id bits and
corrects them, and rebuilds only ``serve_packet``'s fan-in::

    register u_ring.ring_out_data[0]: the old next state corrected (clear) by _065911_ and _048104_
    register u_ring.ring_out_data[1]: the old next state corrected (set) by _065911_ and _078185_ and _048104_
    register u_ring.serve_packet: no single base net corrects the old next state, so its new fan-in is rebuilt
    18 spare cells: AO22x1_ASAP7_75t_R 2, INVx2_ASAP7_75t_R 5, NAND2x1_ASAP7_75t_R 9, NOR2x1_ASAP7_75t_R 2

``serve_packet`` takes four gates of the copy (an AND4, an AND5, an AO332
and an AND2) over ``ring_in_data[15:8]``'s input buffers, the header
capture condition and its old terms. ``_078185_`` is bit 0's old next
state, which the plan found to serve as a term of bit 1's correction.

The plan's own check simulates the base with the edit on another draw. On
a copy of the mapped netlist with one NAND2 changed to a NOR2 it failed as
it should::

    eco_plan: check: register u_ring.serve_packet differs from the changed netlist
    eco_plan: FAIL 1 registers of the patched base differ from the changed netlist

A first version of the corrections, found on the 16,384 states alone,
also failed that check on bit 1: only six of those states change the id
bits, and a pair of nets that fit them was wrong on a seventh. Each
correction is since checked on 2^20 states of its own fan-in before it is
taken.

Spares, reach and slew
----------------------

========================= =============== =============== ===============
Attempt                   38 spares,      18 spares,      18 spares,
                          nearest to      nearest to      squared spans,
                          inputs          inputs          base nets x10
========================= =============== =============== ===============
clusters used             9               5               5
farthest spare from its   118 um          77 um           (spans) 108 um
anchor
nets touched              92              41              41
nets routed again         97              (not judged)    42
sign-off electrical       145 pins over   11 pins over    pass
(slew at SS, limit 320)   1,079 ps        373 ps
equiv, frozen             pass            pass            pass
========================= =============== =============== ===============

The slew misses were on base nets whose drivers are the ring ports' input
buffers (``HB1xp67``) and small inverters, which now also drove a long
branch to a spare. ``flow/eco.tcl`` now settles the choice by the squared
span of each net, with base nets weighed tenfold, so that the spares read
by those nets come from the two clusters nearest the ring node (3_1 and
3_2) and the farther spares (3_0, 3_3 and 2_1) are driven by other spares.

Spares used by the final edit, with their places (um):

========= ===================== ======= =======
Cell      Spare                 x       y
========= ===================== ======= =======
NAND2x1   spare_3_1_nand2_0     86.832  169.965
NAND2x1   spare_3_1_nand2_1     87.156  169.965
NAND2x1   spare_3_2_nand2_0     133.164 170.235
NAND2x1   spare_3_2_nand2_1     133.866 170.235
NAND2x1   spare_3_0_nand2_0     26.892  170.505
NAND2x1   spare_3_0_nand2_1     27.216  170.505
NAND2x1   spare_3_3_nand2_0     180.252 169.965
NAND2x1   spare_2_1_nand2_0     86.346  121.905
NAND2x1   spare_2_1_nand2_1     86.346  122.445
NOR2x1    spare_3_2_nor2_0      133.542 170.235
NOR2x1    spare_3_2_nor2_1      135.270 169.965
INVx2     spare_3_1_inv_0       86.994  170.235
INVx2     spare_3_1_inv_1       86.778  170.235
INVx2     spare_3_2_inv_0       132.786 170.505
INVx2     spare_3_0_inv_0       26.406  170.235
INVx2     spare_3_0_inv_1       26.622  170.505
AO22x1    spare_3_1_ao22_0      88.047  170.235
AO22x1    spare_3_2_ao22_0      134.271 170.235
========= ===================== ======= =======

The ring node's changed registers and the drivers of the base nets lie
between x = 93 and 108 um at y = 190 to 194 um, under the ring pins.

Slack of the changed registers
------------------------------

From ``make eco-slack`` (the flow's extraction, one corner a session; ps):

========================= ====== ====== ====== ======
Endpoint                  SS     SS     FF     FF
                          before after  before after
========================= ====== ====== ====== ======
ring_out_data[0] setup    5257.7 5088.4 5370.1 5292.1
ring_out_data[0] hold     99.8   232.4  43.2   111.2
ring_out_data[1] setup    5247.5 4928.7 5365.4 5215.0
ring_out_data[1] hold     97.5   218.3  41.2   98.3
serve_packet setup        5023.8 4553.8 5255.7 5052.2
serve_packet hold         124.4  369.0  53.7   172.7
ring_clk worst setup      4904.4 4553.8 5201.0 5052.2
ring_clk worst hold       49.2   48.7   16.4   16.4
========================= ====== ====== ====== ======

The ring clock runs at 100 MHz, so the spares' delay costs nothing that
matters. Sign-off's slack check on the last attempt passed in both modes
at every corner, with setup +38.9 ps and hold +8.0 ps on ``clk`` as in
release 1.0, since no ``clk`` path changed.

What was not run here
---------------------

The function checks (bench, coverage, mutants, gate-level runs), power,
IR, DRC and the whole run with the record waited for the patched bench;
run e02 gives them.
