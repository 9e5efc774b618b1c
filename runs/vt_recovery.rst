Threshold-voltage recovery by slack
===================================

The routed block leaves most of its cells with setup to spare at SS. The
stage ``5_4_vt`` steps those cells to a slower flavour (SLVT to LVT, LVT to
RVT) on the routed database, after the ECO and before finish, to cut the
leakage and internal power of the logic. A flavour swap keeps the outline
and pin shapes (``eco.rst``, footprints), so no wire changes and only the
GDS is written anew.

How the stage works
-------------------

You run it with ``make vt``. ``flow/vt.mk`` runs ``flow/vt_recovery.tcl``
eight times on 4 threads. Every run reads ``5_3_eco.odb``, the ECO's
``5_2_route.spef`` and one mode's constraints at one corner, in sign-off's
order, with propagated clocks and on-chip variation, as the ECO's shift and
capture runs do.

1. The swap run times func at SS. It steps cells one flavour slower in
   bands of cell slack (400, 250, 150, 100, 75, 60, 50, 40, 35 and 30 ps;
   the 30 ps band since trial TB5 in ``release12.rst``), the widest band
   first, in batches of 500 cells. A cell's slack is the worst
   setup slack at its data pins, so a register counts its launch and its
   capture paths. After each batch, a swap is undone where it takes a load
   pin past 95% of the 320 ps slew limit, or where an endpoint falls under
   22 ps of setup (25 ps in trial V1 and runs RC7 to RC9) or 5 ps of hold, or under its own slack before the swaps
   if it was already there. On a failing setup path the swapped cell with
   the longest stage goes back first. A cell that went back is not tried
   again, and a cell that stepped once may step again in a lower band.
2. Five check runs time the list in func at FF and in shift and capture at
   SS and FF, each against the database before any swap. They undo swaps
   by the same rules, with a setup floor of 100 ps in shift and capture,
   and hand the shorter list on.
3. The finish run applies the list, reports the logic's power before and
   after at TT and SS with default activity, checks that every wire is
   unchanged, and writes ``5_4_vt.odb`` and the report ``5_4_vt.rpt``.

Clock-tree cells, clock gates, hold buffers, macros, tie, tap and fill
cells are never swapped. A register may be, since its clock pin only loads
a leaf net, and an RVT flop loads it less (0.448 fF against 0.462 fF for
``SDFHx1`` at SS).

The delay calculation moves some paths by a fraction of a picosecond with
no swapped cell in their fan-in (``projection_next[119]`` lost 0.93 ps in
one batch). Up to 0.5 ps of such a loss is accepted while the endpoint
stays at or above the worst slack before the swaps. A larger one undoes
the whole batch, which happened once in the trial below.

Trial V1 on RC5
---------------

The stage at commit ``bc6efcd`` ran on a copy of RC5's ``5_3_eco.odb``
and ``5_2_route.spef`` (commit ``b48d68d``), as ``make vt`` with its own
``WORK_HOME`` and 4 threads. It took 17 minutes: 6 minutes for the swap
run, about 80 seconds for each check run and 2.5 minutes for the finish
run.

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======
step       400    250    150    100    75     60     50     40     35     all
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======
LVT-RVT    2,340  2,105  2,442  1,519    870    381    254    217     59  10,187
SLVT-LVT       0      2     73    160    391    247    249    302    181   1,605
SLVT-RVT       0    154    298    553    453    218    198    221     99   2,194
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  ======

Bands are in ps, and a cell that stepped twice is counted in its last
band. The swap run kept 14,065 swaps and undid 1,943, of which 494 were a
whole batch in the 60 ps band. The check runs undid 55 (func FF, 39 of
them on ``vector_out``'s output registers, whose RVT hold time is longer),
10 (shift FF) and 14 (capture FF), and 13,986 swaps remain. The SLVT share
fell from 11.2% to 4.6% of cells (``vt_share.py``).

A first trial at commit ``1004c49`` had also stepped ten synchronizer
flops (``u_reg_port.u_request_sync.stage1`` among them) from LVT to RVT,
which would lengthen their resolution time. Since ``bc6efcd`` only scan
registers step. The first trial's other figures differ from those below
by 0.1 ps of slack and 0.002 mW at most, except shift and capture setup
at SS (+389.1 ps).

Each mode and corner of ``5_4_vt.odb`` was then timed alone with an empty
list, against the same timing of ``5_3_eco.odb`` (which equals RC5's
sign-off to 0.1 ps):

=============  =================  =================  ===============  ===============
mode, corner   setup before (ps)  setup after (ps)   hold before      hold after
=============  =================  =================  ===============  ===============
func SS        +7.2               +8.1               +5.2             +5.2
func FF        +136.9             +133.4             +2.2             +2.4
shift SS       +444.7             +399.9             +21.2            +23.5
shift FF       +873.8             +854.5             +2.0             +2.5
capture SS     +444.7             +399.9             +21.2            +23.5
capture FF     +701.2             +694.2             +2.0             +2.5
=============  =================  =================  ===============  ===============

The worst slew at SS rose from 293.9 ps to 302.3 ps against 320 ps.
``clock_tree.py`` read 58.8 ps of clock-path slew at SS, as in RC5, on the
first trial's database with RC5's sign-off parasitics.

Power
-----

The stage's own report uses default activity, so its absolute figures are
about three times the workload's:

=======  ==================  ==================  ======
corner   leakage (mW)        logic total (mW)    change
=======  ==================  ==================  ======
TT       0.084 to 0.037      60.260 to 58.809    -2.4%
SS       0.639 to 0.304      50.465 to 47.992    -4.9%
=======  ==================  ==================  ======

A closer estimate read RC5's workload activity and sign-off parasitics in
a session outside the flow, on the macro Liberty without power, as
sign-off's power check does. Sign-off reports power at SS:

========  ================  ===============  ===============  ==============
corner    internal (mW)     switching (mW)   leakage (mW)     logic (mW)
========  ================  ===============  ===============  ==============
SS        9.987 to 9.382    6.406 to 6.368   0.673 to 0.324   17.067 to 16.073
TT        11.840 to 11.501  8.196 to 8.141   0.089 to 0.040   20.125 to 19.681
========  ================  ===============  ===============  ==============

At SS the logic loses 0.99 mW (5.8%), and at TT 0.44 mW (2.2%). The
target of release 1.2 asks for 10% (1.7 mW of RC5's 17.15 mW). In the same
session, timing aside, every scan register in RVT saved about 0.5 mW and
every other cell outside the clock tree in RVT about 1.0 mW, about 1.5 mW
(8.7%) together, so threshold-voltage recovery alone cannot reach the
target. The clock tree (4.7 mW) and the registers' internal power (4.5 mW
before the swaps) are the larger shares.

Finish and failing inputs
-------------------------

``make final`` ran ``flow/finish.tcl`` on the first trial's
``5_4_vt.odb`` and wrote ``6_final.odb`` in 3.6 minutes. Its summary,
which times the flow SDC at both corners in one session, read::

  timing: slow setup     -1.8 ps  hold      1.5 ps
  timing: fast setup    133.4 ps  hold     -3.6 ps

against +7.1 and -7.5 ps on RC5's final database. The setup figure is the
input path from ``seed_tvalid`` to ``u_seed_load.accepted_count[15]``,
whose input delay counts from the registers' mean clock arrival. With the
slow corner alone the same path reads +25.2 ps (+41.1 ps before the
swaps), and the func SDC at SS reads at least +8.1 ps on every path. The
two-corner summary is therefore not a sign-off figure, as for the ECO.

A check run given the final database with the list that made it stopped
before any timing::

  [ERROR FLW-0827] u_clock_reset.u_reg_reset_sync.stage1$_DFF_PN0_ is DFFASRHQNx1_ASAP7_75t_R, where the swap list expects DFFASRHQNx1_ASAP7_75t_L

and a list line with two fields stopped with ``FLW-0825``.

What was not run, and weaknesses
--------------------------------

- Sign-off was not run on the result, so every figure here is the flow's
  own timing or an estimate of power with RC5's activity.
- Hold at FF stays under 5 ps in every mode, as in RC5. The stage keeps
  it from getting worse and cannot raise it.
- The stage's own runs read each SDC on the database before the swaps, so
  the port budgets count from the old mean clock arrival. The RVT
  registers load the leaf nets less and move that mean. Only the separate
  timing of the final database above, with the SDC read on it, is
  sign-off's arrangement.
- A batch whose loss has no swapped cell in the fan-in goes back whole.
  In a check run that would undo the whole list. It did not happen here.
- Electrical checks at TT and FF and the IR drop were not repeated.
