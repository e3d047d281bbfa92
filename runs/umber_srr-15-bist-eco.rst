umber_srr 15: memory test change as an ECO on the 1.0 layouts
==============================================================

Release 1.1 replaces both memory test engines (interface specification,
section Memory BIST). The change enters the routed layouts of release 1.0,
commit 263b797, which ``make release-1.0`` builds again in a worktree under
``build/``; the rebuilt layouts of both levels were bit-identical to those of
the 1.0 closing run. Pipe figures below are from the working build of commit 35909e8; top figures are from the build of commit e41ef25,
on the pipe views of that commit. Run 16 found four more faults of this
stage in whole sign-off runs and own checks, mended them, and its closing
figures supersede those below.

How the change is made
----------------------

``flow/common/eco_patch.py`` reads the 1.0 netlist and the resynthesised
netlist. Every register, memory pin and port whose logic reaches the engine
in either netlist is compared by its function of the registers, memories and
ports that feed it: random words first, then the whole truth table where at
most 20 sources feed it. Endpoints that differ, or that are too wide to
prove, get the new netlist's cone, copied down to sources and to nets of the
old logic with the same function (cut points, found by signature). Each new
cone joins its endpoint in front of the hold buffers that the old one had.
New loads on a start net hang on a buffer beside its driver, so that start
nets keep the load and wire that they were timed with. Old cells that
nothing reads any more are swept. The engine's new flops take the old
engine's clock net and scan enable, and the places in the chains of the
flops that the new engine no longer has.

``flow/common/bist_eco.tcl`` applies the edits to the 1.0 database, places
the new cells beside their pins and legalises them with every start cell
held (FIRM), repairs slew, setup and hold with every start cell marked
don't-touch, and routes again only the nets whose pins changed.

.. table:: Size of the change

   ====================================  ==========  ===========
   Figure                                srr_pipe    umber_srr
   ====================================  ==========  ===========
   endpoints reaching the engine         1,146       595
   endpoints that kept their function    262         39
   endpoints given new logic             872         553
   engine registers kept, added, removed 18, 14, 12  19, 14, 3
   cells of the engine change added      1,033       1,396
   buffers on start nets                 486         780
   repair buffers (slew, setup, hold)    378         2,300
   cells added in all                    1,897       4,476
   cells removed                         888         1,526
   start cells resized or moved          0           0
   nets rerouted (sign-off ``frozen``)   3,940       not yet run
   ====================================  ==========  ===========

In the pipe most changed endpoints are the banks' write data and the bank
wrappers' forwarding registers, whose logic reads the engine's write data
and enables; in the top they are the store memories' inputs. The new
engines' flops went into the chains of the removed ones: the pipe's longest
touched chain gains two flops, the top's gains eleven.

Timing after the change
-----------------------

.. table:: Worst slack after the stage (the flow's extraction, every corner)

   ===========  ==============  ==============  ==============
   Level        setup (1.0)     setup (1.1)     hold (1.1)
   ===========  ==============  ==============  ==============
   srr_pipe     +59.2 ps        +16.9 ps        +11.5 ps
   umber_srr    +63.0 ps        +81.8 ps        +13.2 ps
   ===========  ==============  ==============  ==============

The 1.0 figures are sign-off's; the 1.1 figures are the flow's own. The
pipe's change routed at +16.9 ps in one round. In an earlier build, whose
chains differed (below), the first route left -21.0 ps on tag compare paths
from the banks' read registers and a second repair round reached +7.2 ps. Router violations: none at either level. The fullest
10 um square holds 8 clock buffers and inverters at both levels; the change
adds no clock cell.

What did not work
-----------------

- Copying whole cones down to registers made the pipe's functional read-set
  compare slow (-190 ps): the cut points now reuse the old, timed logic.
- Repair after a first detailed route, at the macro pins, congested the
  banks' pin edge and left 5,792 router violations: setup and hold are now
  repaired on the global routes before the one detailed route, and a second
  round runs only where the extracted slack is short.
- A full rebuild of the pipe from the new RTL, tried as the fallback,
  overflowed in global routing (10 gcells), so 1.1 stays an ECO.

Function checks
---------------

The bench's ``bist`` run injects 32 faults, one a pass: with the 1.1
engines every one is caught and ``mbist_done`` rises 11,528 cycles after
reset; with the 1.0 engines 18 are missed (the three neighbouring-word
faults and all 15 in-word faults). ``+no_faults`` ends with 64 errors, two
a pass. The whole bench takes 19.9 s of its 40 s, the ``bist`` run 12.3 s.
Sign-off ``--only design,bench,coverage,mutants`` at each level:

.. table:: Mutants caught, 1.0 and 1.1

   =========  ==================  ===================================
   Level      1.0                 1.1
   =========  ==================  ===================================
   srr_pipe   29 / 30, 19 / 20    30 / 30, 19 / 20
   umber_srr  26 / 30, 16 / 20    26 / 30, 18 / 20 (one more of each
                                  proved equivalent)
   =========  ==================  ===================================

The 1.0 write-disturb survivors (pipe 30, top 103) lay in a line that 1.1
no longer has. Their counterpart in 1.1 (the pipe engine writing ~D over a
word that already holds ~D instead of reading it) is caught by an in-word
fault of background 1 in pipe 0. The survivors that remain (pipe 91; top 8,
12, 13, 21, 99, 107) are argued equivalent or outside the specification by
reading the RTL, as in run 12; no formal proof was run. The bench does not
time a pipe engine on its own, since the pipe's 5,120 cycles are not seen at
the top's ports, and the memory models force a coupling victim to a value
but do not invert it.

Misses and what was not run
---------------------------

- The pipe's utilization is 54.55% against the specification's 53.0% with
  1.5 points of tolerance (``make check-utilization-srr_pipe``): the change
  adds 1,009 cells net with every start cell held.
- The pipe's first whole sign-off run of 1.1 (stopped once this showed)
  failed ``structure``: ``undriven: u_pipe_bist.background[0]$_SDFFE_PP0P_.SI``.
  In the 1.0 pipe the chain ran from ``u_pipe_bist.expected[1]`` through an
  inverter of the old compare logic into ``u_pipe_bist.expected[0]``; the
  change swept that inverter, and the stitch followed only direct flop to
  flop links. The stitch now follows chains through the buffers and
  inverters that the sweep removes, and ``--only structure,frozen`` on the
  new pipe passes (7 of 7 and 6 of 6 items). The top's change, built before
  this fix, had no such link.
- The whole sign-off runs of 1.1, the closing run from a clean checkout,
  the hand-off views and the release runs had not been made when this record
  was written; the README lists them as open.
