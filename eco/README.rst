Metal-only respin
=================

The next stepping of Hauerite-RRC changes metal and via layers only. Each
change is a patch to the RTL in this folder, and ``eco/respin.tcl`` makes the
same change in a placed or routed database by reconnecting spare cells (the
``spare_*`` instances that ``flow/common/spares.tcl`` inserts). No cell is
created, moved or removed, and the new connections are left unrouted, so a
database that the script writes is for equivalence and fit only.

Patches
-------

Both patches are unified diffs against ``rtl/``. You apply them with
``patch -p1`` in a copy of the repository.

========================= ====================================================
Patch                     Change
========================= ====================================================
arbiter_write_due.patch   The bank arbiter raises write_due for one cycle after
                          the first cycle in which a read holds the write
                          register back. The directory leaves that bank's next
                          read slot empty, and the empty slot reaches the
                          arbiter two cycles later, so the write waits three
                          cycles in all (design review, row S4). The write
                          takes the empty slot through the existing read
                          priority, so the grant logic is unchanged.
ring_full.patch           STATUS bit 4 (RING_FULL, W1C) is set in every cycle
                          in which a producer waits for a page and is cleared
                          by writing one to it. A wait in the same cycle wins
                          over the clear, as for the other STATUS bits. The
                          core access fields between the APB bridge and the
                          register block grow from 4 to 5 bits.
========================= ====================================================

With ring_full.patch the STATUS table of the interface document and the
top bench's STATUS masks must follow, because bit 4 no longer reads 0.

With arbiter_write_due.patch the top's constraints must no longer hold
write_due at 0. The base constraints (``flow/rrc_top/func.sdc``,
``capture.sdc`` and ``shift.sdc``) set it constant because the base banks
tie it low, so the respun top needs constraints without that line, and the
directory's 400 ps input budget on write_due then applies at the top.

Spares for each change
----------------------

The changes are described in ``eco/respin.tcl`` as small netlists of spare
cells (NAND2x1, NOR2x1, INVx1, AOI21x1 and the scan flop SDFHx1). The script
finds the base signals by query (register names, ports, and the nets that
feed named registers), so it does not depend on generated net names. It then
takes the nearest free spares. A spare counts as near when it lies within
``spare_anchor_reach`` (5 um, ``flow/<level>/setup.tcl``) of the changed
instance's cells on those signals, or of the port that a change drives. A
flop must be on the change's clock port, with no clock gate between. You can
widen the reach with ``REACH=``.

When a change does not fit, the script names every shortfall and stops, for
example::

    FAIL fit: arbiter_write_due needs 2 NAND2x1 within 5.0 um of u_arbiter and finds 0 (the next, spare_23_gate0, at 7.7 um)

A spare flop that a change uses stays in its scan chain. When the flop
drives an output port, the chain continues through the port net.

Targets
-------

=========================== ==================================================
Target                      Result
=========================== ==================================================
make respin-bank            arbiter_write_due.patch applied to a copy of
                            ``rtl/`` in ``build/respin/rrc_bank/src``, and
                            the spares of the routed bank reconnected
                            (``RESPIN_BANK_ODB``, by default
                            ``build/rrc_bank/results/5_route.odb``)
make respin-top             the same with ring_full.patch on the top
                            (``RESPIN_TOP_ODB``, by default
                            ``build/rrc_top/results/3_place.odb``)
make respin-bank-damaged    the script run on copies without the spares
                            beside the arbiter and with a moved spare, where
                            it must fail
make respin-bank-equiv      ``signoff run --only rtl`` of the patched bank
                            against the patched RTL
make respin-bank-frozen     ``signoff run --only frozen`` of the patched bank
                            against the unpatched database
=========================== ==================================================

Each run writes ``respin.odb``, ``respin.v`` (``write_verilog``) and
``respin.txt`` into ``build/respin/<level>``. The table in ``respin.txt``
gives each spare used, its gap to the logic that it joins, and the distance
to the nearest other cell or port on each of its nets.

The two sign-off targets use a configuration that ``eco/respin_config.py``
writes into ``build/respin/rrc_bank``. It is ``signoff/rrc_bank.toml`` with
the design pointed at the patched copy and ``files.odb`` at the patched
database, and a ``[frozen]`` table whose start is the unpatched database.
That table keeps placement, base layers, outline, pins, ports and the metal
and via layers. The metal and via layers pass only because nothing is
routed yet, so after the ECO route you should keep the base layers alone.
