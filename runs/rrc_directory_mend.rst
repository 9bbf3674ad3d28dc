rrc_directory setup mending after the touchup
=============================================

The directory's ECO round of run record rrc_directory_setup_mend signed
off as open, with setup at the slow corner missed on two endpoints of
request queue 3 behind write_due[1]: fill[2] at -8.8 ps and head[7] at
-5.8 ps. A mending step now follows the touchup in the directory's ECO
rule (flow/rrc_directory/mend.tcl, named by ECO_MEND_SCRIPT_directory in
flow/flow.mk). It was run on that round's touchup database and its
extraction, followed by the closing extraction, the final step and a full
sign-off run. All runs used 4 threads. Figures on the header SRAM paths
rest on the SRAM's typical-only view, so they are estimates.

Cause
-----

Both paths start at write_due[1], whose 400 ps budget counts from the late
clock of the register nearest the mean (446.0 ps at SS), and end at
registers whose early clock arrives at 382.3 ps (fill[2]) and 378.2 ps
(head[7]). As run record rrc_directory_setup_mend found, the derates and
the clock port's early and late delays make up that difference, so the
data path itself had to become faster. Timed with the sign-off libraries
and func.sdc on the touchup database and its extraction, the path to
fill[2] reads (SS, ps)::

    Cap   Slew  Delay   Time   Description
                400.0  846.0 ^ input external delay
    9.1   75.8   35.9  881.8 ^ write_due[1] (in)
          77.2    0.0  881.8 ^ input340/A (BUFx12f_ASAP7_75t_L)
   15.0   22.0   31.4  913.2 ^ input340/Y (BUFx12f_ASAP7_75t_L)
          60.5   18.5  931.7 ^ u_arbiter/_401_/A (INVx8_ASAP7_75t_L)
    4.8   19.2   12.7  944.4 v u_arbiter/_401_/Y (INVx8_ASAP7_75t_L)
          19.3    0.8  945.3 v u_arbiter/_676_/B (AND2x4_ASAP7_75t_L)
    1.3    9.8   24.1  969.4 v u_arbiter/_676_/Y (AND2x4_ASAP7_75t_L)
           9.8    0.1  969.5 v _689_/A (OR4x2_ASAP7_75t_L)
   11.2   72.9   71.2 1040.7 v _689_/Y (OR4x2_ASAP7_75t_L)
          84.1   15.7 1056.3 v _690_/A2 (AO21x2_ASAP7_75t_L)
    9.7   56.6   61.6 1117.9 v _690_/Y (AO21x2_ASAP7_75t_L)
          62.6   10.2 1128.1 v g_queue[3].u_queue/place6013/A (BUFx6f_ASAP7_75t_L)
    7.2   18.7   37.0 1165.1 v g_queue[3].u_queue/place6013/Y (BUFx6f_ASAP7_75t_L)
          18.7    0.2 1165.3 v g_queue[3].u_queue/split/A (BUFx12f_ASAP7_75t_L)
    6.8   12.5   23.3 1188.6 v g_queue[3].u_queue/split/Y (BUFx12f_ASAP7_75t_L)
          13.0    1.4 1190.0 v g_queue[3].u_queue/_1442_/A (OR4x1_ASAP7_75t_L)
    1.6   27.2   44.8 1234.7 v g_queue[3].u_queue/_1442_/Y (OR4x1_ASAP7_75t_L)
          27.2    0.1 1234.8 v g_queue[3].u_queue/_1443_/C (AND3x1_ASAP7_75t_L)
    1.3   17.0   27.3 1262.1 v g_queue[3].u_queue/_1443_/Y (AND3x1_ASAP7_75t_L)
          17.0    0.1 1262.2 v g_queue[3].u_queue/_1445_/B (NOR3x1_ASAP7_75t_L)
    0.6   30.7   15.2 1277.4 ^ g_queue[3].u_queue/_1445_/Y (NOR3x1_ASAP7_75t_L)
          30.7    0.0 1277.4 ^ g_queue[3].u_queue/fill[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                        -8.8   slack (VIOLATED)

The bank grant's OR4x2 (_689_) drives 58 um of wire to the queue pop's
AO21x2 (_690_), which drives 65 um into request queue 3. In the queue the
pop passes two buffers in series (place6013 and split) before the OR4x1
of fill[2], and three (place6013, rebuffer9621 and rebuffer9619) before
the OA21x2 of head[7], all on short wires. The earlier steps
could not act on this path. OR4x2 and AO21x2 are the largest of their
kind and already LVT, the touchup gives a drive buffer only to a wire
above 100 ps of slew (these reach 84 ps), and the directory's setup repair
keeps its buffers and stops when it rebuffers (RSZ-0074).

Trials
------

Each change was timed at SS with the sign-off libraries and func.sdc on
the touchup database. Where a change gave a routed wire another pin or
driver, that net's extracted parasitics were read again with the pin
renamed, so these figures hold the old routes. A moved load was timed
without wire on its new net, which reaches it within a few microns.

========================================== ============== ==============
Change                                     fill[2] setup  head[7] setup
========================================== ============== ==============
none                                       -8.8 ps        -5.8 ps
pin swap at _689_ (A with B, C or D)       -11.6 ps or    -8.7 ps or
                                           worse          worse
pin swap at _690_ (A1 with A2)             -11.0 ps       -8.0 ps
pin swap at _1445_ (B with A)              -6.2 ps        -5.8 ps
stronger size, best of 12 cells            -8.4 ps        -5.4 ps
BUFx12f after _689_                        -3.9 ps        -1.0 ps
and _1442_/A moved onto place6013's net    +5.2 ps        -1.0 ps
and _1275_/B moved onto rebuffer9621's net +5.2 ps        +5.2 ps
========================================== ============== ==============

The pin swap at _1445_ costs fill[2] 3.4 ps of hold at FF, and the best
size (place6013 to BUFx12f) costs head[2] 4.2 ps of setup. Every other
size was slower, because the stronger cell loads the stage ahead of it
more than it gains. A second BUFx12f after _690_ was tried as well, but
that session kept the old wire on _690_, so its figure meant nothing and
the buffer was not pursued. None of the kept changes touches a hold path
of the two endpoints, and the moved pins keep at least 94 ps of hold at
FF after routing.

Fix
---

mend.tcl reads the touchup database and its SPEF as the ECO round does,
with both corners, flow.sdc and the raw reset's hold of the test modes.
For every endpoint below 0 ps of setup, worst first, it works on the
endpoint's worst path:

1. The path's load on the buffer nearest the endpoint that drives more
   than one load is moved onto that buffer's input net. The move stays
   only if the endpoint gains, the pin keeps 2 ps of hold, and neither the
   worst setup nor the worst hold falls.
2. If the endpoint is still below 3 ps, the slowest stage in which a gate
   (neither buffer nor inverter) drives at least 40 um of wire gets a
   BUFx12f beside the gate, once on a path. The session keeps the old wire
   on the gate and reads the buffer's gain low or as a loss, so the buffer
   is not judged there. The extraction after the step judges it.

The new cell is then legalized with every other cell locked, the nets of
the new cell and of the moved pins are routed again with the touchup's
incremental global and detailed route, and the database is written as
5_route. In the directory's ECO rule the touchup's database is copied to
5_3_touchup and extracted (5_4_eco_touchup), mend.tcl runs on it, and the
closing extraction follows as before. The bank's rule is unchanged, since
its mending variables are empty.

Results
-------

The step was run with ECO_ODB=5_3_touchup and ECO_SPEF=5_4_eco_after, the
extraction that the closing step of run record rrc_directory_setup_mend
wrote of the same database::

    mend: touchup database, worst setup -9.4 ps, worst hold 0.6 ps, setup TNS -15.9 ps
    mend: 2 endpoints below 0 ps of setup
    mend: g_queue[3].u_queue/fill[2]$_SDFF_PP0_/D setup -9.4 to 0.5 ps, hold 16.6 to 16.6 ps,
          g_queue[3].u_queue/_1442_/A moved from g_queue\[3\].u_queue/net to g_queue\[3\].u_queue/net6012,
          _689_/Y driven by mend_drive_016541 over 58 um (stage 86.8 ps)
    mend: g_queue[3].u_queue/head[7]$_DFF_P_/D setup -5.7 to 0.4 ps, hold 9.3 to 9.3 ps,
          g_queue[3].u_queue/_1275_/B moved from g_queue\[3\].u_queue/net9618 to g_queue\[3\].u_queue/net9620
    mend: 2 loads moved ahead of a buffer, 1 wires given a drive buffer
    mend: 1 new cells, 6 nets touched
    mend: 0 route violations left

The closing extraction (5_4_eco_check) read::

    eco: after repair
    worst slack max 3.2
    worst slack min 0.6
    tns max 0.0

Sign-off on the final database puts both endpoints on another branch of
the pop, through rebuffer9620, with fill[2] at +13.0 ps and head[7] at
+12.8 ps. The worst setup is now g_port[0].u_port/credits[3] at +3.9 ps,
also from write_due[1], which the step did not touch. The buffer's stage
takes 25.9 ps, and the OR4x2 drops to 52.4 ps with 2.3 fF::

    2.32   26.65   52.38 1021.94 v _689_/Y (OR4x2_ASAP7_75t_L)
           26.66    0.19 1022.13 v mend_drive_016541/A (BUFx12f_ASAP7_75t_L)
   11.06   17.17   25.93 1048.06 v mend_drive_016541/Y (BUFx12f_ASAP7_75t_L)
           29.29    8.14 1056.19 v _690_/A2 (AO21x2_ASAP7_75t_L)
    9.74   54.68   49.59 1105.79 v _690_/Y (AO21x2_ASAP7_75t_L)

The first sign-off run failed on two items that follow the change. The
pending row for the directory's slack had nothing left under it, and the
recorded setup figure (-17.5 ps) lay outside 2% of the period from the new
one. With the row removed from signoff/pending, a second full run with
``--record`` gave::

    PASS  slack        54 of 54 items passed, 477 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rrc_directory: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
          goals, faults, record

The lock check was not applicable, since the run was made from a checkout
without the locked limits beside it. Every other check passed as before,
equivalence included, so the moved loads keep the logic.

=============================== ================== ==================
Directory                       touchup            with mending
=============================== ================== ==================
ECO extraction, setup SS        -9.4 ps            +3.2 ps
ECO extraction, TNS             -15.9 ps           0.0 ps
ECO extraction, hold            +0.6 ps            +0.6 ps
sign-off setup, SS              -8.8 ps            +3.9 ps
sign-off setup endpoints        2                  0
sign-off setup TNS              -14.6 ps           0.0 ps
fill[2] setup, SS               -8.8 ps            +13.0 ps
head[7] setup, SS               -5.8 ps            +12.8 ps
sign-off hold, FF, every mode   +1.4 ps            +0.5 ps
sign-off hold, SS, every mode   +19.4 ps           +19.4 ps
fill[2] hold, FF                +18.0 ps           +16.5 ps
head[7] hold, FF                +10.8 ps           +9.3 ps
sign-off port skew              27.7 ps            27.7 ps
cell area                       9,070.6 um2        9,070.8 um2
routing rule violations         0                  0
sign-off verdict                open (slack)       pass
=============================== ================== ==================

Hold at FF fell by 1.5 ps on every input path, although no input path
changed. The register nearest the mean at FF, which every input budget
counts from, is now g_port[2].u_port/buffer[235] in place of
u_ring/spare_valid[1]. The mean moved by 0.001 ps (245.341 to 245.340 ps)
after the new routes, and the new reference's early clock arrives 1.5 ps
earlier. At SS the reference moved from u_slots/tag[193] to
u_slots/tag[210], which moved the input arrivals by 0.04 ps. The worst hold is now
an input path, hdr_start[23] to hdr_start_q[23] at +0.5 ps (+2.0 ps
before), in place of the scan path into g_queue[2].u_queue/entry[88].

Not checked
-----------

The ECO round's make rule was not run from the start with the new step,
so its extraction of the touchup database (5_4_eco_extract5) did not run.
The step was run by hand with that rule's command line on the existing
extraction. ``make directory-final`` would have run every level from
synthesis, since this build holds no database from before the ECO round,
so the final step was run by hand with the rule's ORFS targets (do-finish
do-gds). The directory's abstract views (LEF, Liberty) were not written
again, so the top still reads those of the database before this step.
The input hold margin at FF now rests on which register lies nearest the
mean, which tiny changes to the clock wires can move.
The SLVT, spare cell and scan shift checks were not run again on the
mended database, which adds one LVT BUFx12f and moves two loads, and the
database was built in a copy of the build, so the project's own build
still holds the directory from before this step until the ECO rule runs.
