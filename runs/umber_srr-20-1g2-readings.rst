umber_srr 20: readings for the 1.2 GHz grade
============================================

The 1.2 GHz grade runs tclk at 833 ps in func and bist, with setup at SS
under on-chip variation and 30 ps of uncertainty, and hold at FF with 8 ps.
Its locked limits (``signoff/srr_pipe_1g2.limits.toml``,
``signoff/umber_srr_1g2.limits.toml``) keep the port budgets, pclk and the
scan shift period of release 1.2. Before any layout is changed for the grade,
these readings show what release 1.2's layouts give at the new period, and
how far the router's timer can be trusted against sign-off's. Both are read
by ``make grade-readings`` (``grade/1g2/readings/``), which takes release
1.2's layouts and sign-off runs from ``build/recover/`` and
``build/signoff/*_recover.full`` and rebuilds nothing.

How the readings are taken
--------------------------

Every sign-off figure comes from an OpenSTA session in OpenROAD that loads
the design as sign-off does: sign-off's copies of the register libraries, the
memory views, the pipe's slow or fast view at the top, sign-off's database
of the layout and its extraction, the mode's constraints on propagated
clocks, on-chip variation, and recovery, removal and clock gating checks.
The database matters: the port budgets count from the register nearest the
mean clock arrival, and a session on the netlist alone counts the memories'
clock pins among the registers. On the netlist, the pipe's port paths read
1.4 ps off sign-off. For the grade, only the ``create_clock`` period of
tclk is changed, in a copy of the constraints.

At the built period the sessions give sign-off's own slack at every one of
its endpoints within 0.001 ps, at both levels, in all three modes and at both
corners. A session further off than 0.01 ps fails the readings. This
check failed once while it was written, by 4,851.8 ps at
``u_apb_bridge.pslverr_held``, whose two path groups had been cut to one.

The router's timer was read on release 1.2's final databases as the
recovery's timing stage reads them: one corner a session with every mode,
the constraints before the wires, and the wires from its own extraction
(``read_routed_parasitics``). Each session was repeated on sign-off's
extraction, which splits the difference from sign-off into the extraction's
part and the rest. A path is put in the first of these classes that fits:

==============  ==========================================================
Class           The path
==============  ==========================================================
memory output   starts at a memory's clock pin
memory input    ends at a memory pin
engine          starts or ends at a register of the memory test engine
                (``u_pipe_bist.*`` at the pipe,
                ``u_residency_store.u_bist.*`` at the top)
input port      starts at an input port
output port     ends at an output port
pipe            starts or ends at a pipe block (top only)
register        any other path
==============  ==========================================================

The run took 284 s: 20 OpenSTA sessions four at a time (233 s), eight
sessions of the router on four threads one at a time (37 s), and the tables.

Release 1.2 at 833 ps
---------------------

Every setup check loses exactly the 167 ps that the period gives up, except
135 endpoints of the top whose paths keep a fixed bound (the clock
crossings and resets). Hold does not change with the period.

.. table:: Failing endpoints at 833 ps by class (setup at SS; hold at FF fails nowhere)

   ===========  =====  ========  ======  ======  ======  =====  ======  ====  ========  ========
   Level        Mode   Worst ps  Memory  Memory  Engine  Input  Output  Pipe  Register  All
                                 output  input           port   port
   ===========  =====  ========  ======  ======  ======  =====  ======  ====  ========  ========
   srr_pipe     func   -107.03   0       214     157     33     62      -     1,244     1,710
   srr_pipe     bist   -107.03   0       214     157     31     62      -     1,239     1,703
   umber_srr    func   -86.39    0       0       6       96     27      0     73        202
   umber_srr    bist   -91.83    0       134     6       95     27      0     73        335
   ===========  =====  ========  ======  ======  ======  =====  ======  ====  ========  ========

The worst hold stays at +7.94 ps (pipe) and +7.40 ps (top).

.. code-block:: text

   srr_pipe func SS setup: 14406 endpoints, worst -107.03 ps at u_footprint_clamped.coordinates[55]$_DFF_P_/D
     setup slack histogram, 25 ps bins: [-125:8] [-100:861] [-75:448] [-50:176] [-25:217] [0:159] [25:604] [50:126] [75:335] [100 and more:11472]
   umber_srr bist SS setup: 9564 endpoints, worst -91.83 ps at u_residency_store.g_way[0].u_bank.u_ram/wd_in[81]
     setup slack histogram, 25 ps bins: [-100:33] [-75:118] [-50:70] [-25:114] [0:167] [25:357] [50:760] [75:2270] [100 and more:5675]

The pipe's 20 worst paths are logic depth. Nineteen run register to
register through the footprint and tag compare arithmetic, with 15 to 25
cell levels (median 22). Of the 440 cells on the 20 paths, 409 are already
low Vt and none is SLVT. On average cells take 753 ps of a path and wires
7 ps, and the capture clock arrives 44 ps before the launch clock. No worst path starts at a memory.
The register file's clock to output is 239.8 ps (218 ps in its view and
the 10% late derate of a typical-only view), and its worst path keeps
+354.5 ps.

The top's worst paths in func are 19 update inputs (``upd_data`` and
``upd_valid`` into ``u_residency_store.update_*``). Their budget is 550 ps
after a reference register at 500 ps at SS, while the capturing registers'
clock arrives about 72 ps earlier. Of the 139 cells on the 20 paths, 94 are
hold repair buffers, which the recovery's trials kept with 50 ps of hold
required from input ports. At sign-off these ends carry 35 to 46 ps of
hold. In bist, 13 of the 20 are the engine's writes into the store memories
(``element[0]`` and ``background[0]`` to ``wd_in``), with 15 to 20 levels,
and wires take 5% of the 20 paths' delay. The store memories' worst path
keeps +152.8 ps.

The router against sign-off
---------------------------

The figures are the router's slack less sign-off's at each endpoint, at the
built period, over the three modes. The window counts endpoints under
200 ps of setup or 50 ps of hold at sign-off, which the grade can make
critical. A positive figure is a reading too good in the router.

.. table:: Router less sign-off in the window, min / median / max (ps)

   ============  =======================  =======================  =======================  =======================
   Class         Setup, srr_pipe          Setup, umber_srr         Hold, srr_pipe           Hold, umber_srr
   ============  =======================  =======================  =======================  =======================
   memory input  -45.7 / -17.7 / -4.1     -28.1 / -14.0 / -2.0     -2.1 / +2.6 / +5.8       -9.9 / +2.3 / +4.4
   engine        -44.5 / -18.5 / -4.1     -29.3 / -23.4 / -11.6    -2.0 / +0.7 / +2.8       -2.2 / +0.6 / +4.0
   input port    -17.2 / -8.1 / +1.0      -2.6 / +4.7 / +12.2      -3.0 / +0.4 / +2.6       -3.1 / +2.4 / +7.1
   output port   -34.7 / -29.9 / -24.8    -58.2 / -56.8 / -54.2    -17.7 / -17.1 / -16.6    -22.9 / -22.9 / -22.8
   pipe          -                        -7.3 (one endpoint)      -                        -1.8 / +2.1 / +4.9
   register      -23.5 / -12.6 / -3.0     -15.9 / -11.6 / +5.0     -8.9 / +0.6 / +3.7       -7.5 / +0.5 / +5.0
   ============  =======================  =======================  =======================  =======================

No memory output path lies in the setup window. Its spread over all
endpoints is -8.0 to -3.2 ps at the pipe and -12.8 to +5.2 ps at the top.

The router's extraction is the larger part. It gives each net a median 14%
(pipe) and 11% (top) more capacitance than sign-off's and about 2% less
resistance, so it reads setup worse, by a median 10.5 ps on the pipe's
memory inputs and 16.6 ps on its engine paths, and hold a little better.

The rest lies at the ports. Sign-off times the reference register of a port
budget with the arrival of the check's own side at both ends of the path.
The router takes the opposite side for the capture of an output path and
removes reconvergence pessimism. At FF the top's output reference reads
279.0 ps in the router against 240.3 ps at sign-off (+38.7 ps in func,
+37.2 ps in bist), so the router reads output ports 17 to 23 ps worse for
hold and 25 to 58 ps worse for setup. The input ports' reference agrees
within 0.8 ps at the pipe and 2.9 ps at the top at FF. At SS the top's is
9.3 ps earlier in the router, which reads its input ports up to 12.2 ps too
well for setup. At 833 ps the router would count 3,754 failing setup
endpoints at the pipe and 1,088 at the top, against sign-off's 3,413 and
537 (func and bist together), 506 of that surplus on the top's output ports.

Hold under 10 ps at sign-off
----------------------------

Release 1.2 left hold under the frozen flow's 10 ps at sign-off (pipe
+7.9 ps, top +7.4 ps) on ends that the router keeps at or above it. The
readings find 19 such ends of the pipe's 52 under 10 ps, and all 4 of the
top's:

.. code-block:: text

   srr_pipe: 19 of 52 endpoints under 10 ps at sign-off
     input port   sign-off   8.85  router  10.11  extraction +1.11  rest +0.14  qin_data[97] -> u_quad_input.input_pixels[69]$_DFF_P_/D (func,shift)
     input port   sign-off   9.86  router  11.33  extraction +1.34  rest +0.13  qin_data[213] -> u_quad_input.input_pixels[157]$_DFF_P_/D (func,shift)
   umber_srr: 4 of 4 endpoints under 10 ps at sign-off
     engine       sign-off   7.40  router  10.96  extraction +3.63  rest -0.07  u_residency_store.u_bist.background[1]$_SDFFE_PP0P_/QN -> u_residency_store.u_bist.background[2]$_SDFFE_PP0P_/SI (func,bist,shift)
     register     sign-off   7.83  router  11.47  extraction +3.70  rest -0.06  u_residency_store.g_way[0].u_bank.rdata[87]$_DFFE_PP_/QN -> u_residency_store.g_way[0].u_bank.rdata[91]$_DFFE_PP_/SI (func,bist,shift)

The cause is the router's own extraction. At the top the four ends are short
scan hops into SI pins, which the router's extraction reads 1.4 to 3.7 ps
slower. On sign-off's extraction the router agrees with sign-off within
0.07 ps. At the pipe the 19 ends are quad, fill and scan inputs at 8.85 to
9.98 ps. The extraction gives them 0.0 to 1.3 ps, and the input reference
register, 0.2 ps later in the router, gives 0.13 to 0.24 ps more. The pipe
views' corners play no part, since each session holds one corner and none
of these ends lies on a pipe path. The pipe's worst end
(``input_pixels[142]``, +7.94 ps) reads 8.86 ps in the router too.

Proposed guards
---------------

A guard is the slack that the router keeps above sign-off's own limit. It
must cover the most that the router reads too well in the window.

==================  ========================  ========================  ==========
Guard               Read, srr_pipe            Read, umber_srr           Proposed
==================  ========================  ========================  ==========
Setup               +1.0 ps (input ports)     +5.0 ps (registers)       6 ps
Setup, top inputs   \-                        +12.2 ps (input ports)    13 ps
Hold                +5.8 ps (memory inputs)   +5.0 ps (registers)       6 ps
Hold, top inputs    \-                        +7.1 ps (input ports)     8 ps
==================  ========================  ========================  ==========

The pipe reads no class but its input ports too well at setup, so it could
take less than 6 ps. The flow's 10 ps hold margin covers the hold guards
and leaves at least 2 ps at sign-off. To keep 10 ps at sign-off the router
would need 16 ps (pipe) and 18 ps (top). The recovery's 38 ps allowance on
the top's input ports came from the 37.1 ps read on the capture side of
output paths. Since input ports read at most 7.1 ps too well, 8 ps covers
them, and the hold buffers of the update inputs could give setup back at
833 ps. The router reads output ports far worse than sign-off, so no guard
is needed there, and a repair to the router's own zero would pad them.

The plan by class
-----------------

==============  ==============================================================
Class           Plan for the grade
==============  ==============================================================
register        Logic depth at the pipe, with 409 of 440 cells low Vt already.
                Synthesis and repair take super-low Vt cells too, which share
                the footprints, so the fixed core keeps its area. No RTL
                change unless a path still misses after that.
memory input    The same Vt choice. At the top, the memory test scenes are
                timed with extracted wires in the routed ECO, and the hold
                buffers on the engine's long writes are not added blind to
                setup in those scenes.
engine          As memory input.
memory output   None: the worst keeps +354.5 ps (pipe) and +152.8 ps (top).
input port      The top's update port: its registers and their clock gate
                near the update pins, the gate clocked with the registers
                rather than a tree ahead of them, and a setup guard of
                13 ps in the routed ECO.
output port     No guard, since the router reads them 25 to 58 ps worse than
                sign-off.
clock arrival   One Vt for the top's tree buffers, so that gated branches
                keep their balance from SS to FF.
==============  ==============================================================

What closed each class, and the grade's layouts, are in run
umber_srr-21.

Not run or not checked
----------------------

- Only the tclk period was changed. The top's ``set_max_delay 1000`` bounds
  on the clock crossings and resets, which the constraints set to one tclk
  period, were kept (the 135 fixed endpoints). The shift mode stays at
  10 ns and was not timed at 833 ps.
- TT, hold at SS and setup at FF were not read. The pipe's views were not
  rebuilt, as their arcs do not depend on the period.
- The router was read one corner a session only. Its sessions with both
  corners, which the frozen flow's stages use, were not read again.
- The guards rest on release 1.2's layouts alone and on the windows above.
- ``make grade-readings`` is not part of CI, and the run was not repeated
  from a clean clone.
