Sign-off checks of the top on its global-routed layout
======================================================

While the first detailed route of the top ran, the checks that need no wires were run on the layout of top_grt_a, with the bank's early views:

.. code-block:: text

   signoff run signoff/pool.toml --only crossings,structure,size,placement,macros,grid \
     -D top=build/top_h/pre -D bank_views=build/top_h/bank_early \
     -D bank_gds=build/top_h/bank_early/final.gds -j 1 --out build/top_h/signoff_pre

``signoff/pool.toml`` now takes the layout and the bank's views from the variables ``top``, ``bank_views`` and ``bank_gds``, which default to ``build/top``, ``build/bank/views`` and ``build/bank/final.gds``.

The first attempt stopped in Yosys, as the bank's first whole run had:

.. code-block:: text

   ERROR: Cannot add cell `\bank_clock_1' because a signal with the same name was already created

The trunk buffers and the delay buffers of the tree stage shared their names with their output nets. ``flow/top/cts.tcl`` and ``flow/top/corners.tcl`` now name the nets ``..._output``. The layout under test was written from ``7_grt.odb`` in a scratch session that renamed its 35 such nets the same way.

The second attempt failed on the AHB slave's unread inputs (``haddr[0]``, ``haddr[1]``, ``haddr[8]`` to ``haddr[31]``, ``hburst``, ``hmastlock``, ``hprot``, ``htrans[0]``, ``hwdata[11]`` to ``hwdata[31]``), on the 15 bits of ``hrdata`` that no register drives, and on 462 unlisted crossings. ``signoff/pool.toml`` now lists both kinds under ``[[allow]]`` and five crossings with their schemes: the reset into ``u_reset.stage``, the reset into the banks' own synchronizers (scheme other), the three handshake bits and the two groups of held data.

.. code-block:: text

   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  grid         7 of 7 items passed, 197 s
   PASS  macros       7 of 7 items passed, 295 s
   PASS  placement    4 of 4 items passed, 300 s
   PASS  crossings    7 of 7 items passed, 303 s
           note: listed with a reason, and not verified: other/rst_n
   figures: synth_cells=34787 die_area_um2=1.9279e+05 core_area_um2=1.9218e+05 cell_area_um2=7082.1

The SLVT share of that layout is 6.3% of 46,448 cells (``scripts/slvt_share.tcl``).

Not run: every check that needs wires or extraction (routing, antenna, drc, lvs, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners, power, ir), the function and proof checks, and the whole run, since the top has no detailed route yet.
