rrc_directory setup mending in the ECO touchup
==============================================

The directory's ECO round of run record rrc_directory_entry_register left
setup at -17.5 ps on 24 endpoints and hold at -4.3 ps on two. The touchup
step of the round now also mends setup (ECO_SETUP_MEND in flow/flow.mk,
set for the directory alone). The touchup was run on the database and SPEF
of that round's second repair round with the commands of the make rule,
followed by the closing extraction and the final step. All runs used 4
threads. Figures on the header SRAM paths rest on the SRAM's typical-only
view, so they are estimates.

Cause
-----

In the ECO session the capturing registers of the misses sit close to the
mean clock arrival (g_port[3].u_port/credits[2] at 410.3 ps against a mean
of 414.8 ps at SS, midway between early and late). The 64 ps that the
sign-off report shows between the reference register and the capturing
register comes from the derates and from the clock port's early and late
delays (63.3 against 96.7 ps), so a clock moved onto the mean would gain
about 4 ps. The misses had three other causes:

- 19 request queue heads took a delay cell (HB4xp67, 109 ps at SS) on the
  branch from a request field, while their hold is set by another branch
  of the same input (req_tile[12] through an OR2 at FF). Setup repair in
  the ECO round cannot resize these cells, since they are barred outside
  hold repair, and the directory's setup repair keeps every buffer.
- The credit counts of port 3 and four registers behind write_due[1] have
  logic that sizing alone does not bring within the budget, with 30 to
  157 ps of hold and launch slack to spare.
- The header SRAM address input addr_in[2] is driven by an OAI21x1 and an
  OA21x2 over long wires (181 and 143 ps of slew at SS).

Fix
---

The touchup collects the endpoints below 3 ps of setup and, for each, takes
the delay cells on its worst path down one size at a time while the hold
through each stays at 2 ps, gives the slowest wire above 100 ps of slew a
drive buffer (BUFx12f) beside its driver, and then delays the capturing
register's clock by one BUFx24. A delayed register must keep 10 ps of hold
on every input, with a delay cell on a branch where needed, 15 ps of setup
on the paths that it starts, and 30 ps from the mean at either corner. The
hold pass that follows puts its delay cell on a branch of the hold path
where the cell at the endpoint would cost the setup floor.

The first attempt accepted a delayed register at 2 ps of estimated hold.
The extraction read g_queue[3].u_queue/fill[2] at -0.9 ps and an SI input
at -0.8 ps, because the session times the split clock nets without their
wires, so the margin of 8 ps was added and that attempt was discarded::

    eco: 42 endpoints below 3.0 ps of setup
    eco: g_port[3].u_port/credits[2]$_SDFF_PP0_/D setup -17.8 to 0.9 ps, hold 45.7 to 36.1 ps,
         clock delayed by touchup_clock_016367 to +17.9 ps from the mean
    eco: g_queue[2].u_queue/head[7]$_DFF_P_/D setup -17.0 to 11.8 ps, hold 5.2 to 5.1 ps,
         g_queue[2].u_queue/hold16241 to HB3xp67_ASAP7_75t_R
    eco: u_headers/g_macro[1].u_sram/u_macro/addr_in[2] setup -12.5 to -5.0 ps, hold 42.9 to 43.0 ps,
         u_headers/_5173_/Y driven by u_headers/touchup_drive_016368 from 181 ps of slew
    eco: 19 delay cells made smaller, 1 wires given a drive buffer, 10 register clocks delayed,
         7 branch delay cells inserted
    eco: 62 cells swapped to their RVT twin, 66 delay cells inserted
    eco: 84 new cells, 427 nets touched
    eco: 0 route violations left
    eco: after repair       worst slack max -9.4    worst slack min 0.6    tns max -15.9

Results
-------

``signoff run signoff/rrc_directory.toml -j 4`` on the GDS of the new
touchup::

    OPEN  slack        53 of 54 items passed
      fail setup/func/SS: -0.008764 ns, write_due[1] to g_queue[3].u_queue/fill[2]$_SDFF_PP0_/D;
           2 of 17834 endpoints miss, by 0.01458 ns in all
    SIGNOFF OPEN rrc_directory (not signed off): 26 passed; open: slack; not applicable: lock, frozen,
           antenna, rebuilt, levels, goals, faults

Hold now passes in every mode and corner. The lock check was not
applicable, since the run was made from a checkout without the locked
limits beside it. Every other check passed as before.

=============================== ================== ==================
Directory                       touchup before     touchup with setup
                                                   mending
=============================== ================== ==================
ECO extraction, setup SS        -17.7 ps           -9.4 ps
ECO extraction, TNS             -240.8 ps          -15.9 ps
ECO extraction, hold            -4.5 ps            +0.6 ps
ECO, port registers from mean   -19.7 ps           +24.9 ps
sign-off setup, SS              -17.5 ps           -8.8 ps
sign-off setup endpoints        24                 2
sign-off setup TNS              -236.5 ps          -14.6 ps
sign-off hold, FF, every mode   -4.3 ps            +1.4 ps
sign-off hold, SS, every mode   +15.4 ps           +19.4 ps
sign-off port skew              27.6 ps            27.7 ps
cell area                       9,065.5 um2        9,070.6 um2
routing rule violations         0                  0
=============================== ================== ==================

Not closed
----------

Two endpoints behind write_due[1] still miss setup:
g_queue[3].u_queue/fill[2] (-8.8 ps at sign-off, -9.4 ps in the ECO
session) and g_queue[3].u_queue/head[7] (-5.8 ps, -6.5 ps). The clock of fill[2] cannot move
without its hold falling below 10 ps, and head[7] starts a path to the
header SRAM's address with 4.5 ps of setup. Setup repair with buffering
stopped on RSZ-0074 when tried on these endpoints in a session of its own.
The full make rule of the ECO round was not run again with the new
touchup, so the clock and repair rounds are those of run record
rrc_directory_entry_register.
