Bank of record rebuilt with data files at the register mean (bank_z)
====================================================================

bank_z is the bank built from an empty build folder by ``make bank BANK_THREADS=8`` on the flow of commit ``4101034`` (frozen RTL of commit ``62fdabe``): the global-route repair with 200 passes and the tree that clocks the data register files at the register mean from a buffer at the tap's driver (runs/bank_grt_z.rst). It is the first bank of record built with the fitted wire table in every estimate, the platform's vias restored before every extraction, and views with the 60 ps input limit.

Stages
------

Setup WNS / TNS / hold WNS at SS, in ps, each from the stage's own closing report; the route and the ECO rounds are timed on the OpenRCX extraction of their database.

.. list-table::
   :header-rows: 1

   * - stage
     - bank_z
     - bank of record before (bank_eco_u)
   * - place
     - -30.5 / -8,753.3 / -7.4
     - -32.2 / n.a. / -7.4
   * - tree
     - -23.2 / -213.5 / +6.6
     - +3.0 / n.a. / +6.5
   * - global route
     - -38.5 / -2,449.3 / -14.4
     - -31.1 / n.a. / -0.1
   * - route, extracted (5 markers, 32 min, peak 21.1 GB)
     - -49.2 / -3,226.8 / -5.8
     - -89.0 / n.a. / -4.4
   * - ECO round 1: repair's own view, then its reroute (0 markers, 37 min)
     - +5.4 / 0.0 / +3.2, then -24.1 / -515.1 / +2.7
     - then -93.9
   * - ECO round 2
     - +5.1 / 0.0 / +3.3, then -24.6 / -1,965.6 / +1.2 (0 markers, 38 min)
     - then -36.1

The final stage reads the second round's database and extracts it again (-24.6 / -1,965.6 / +1.2). The whole chain from the tree stage to the views took 2 h 10 min at 8 threads, beside other runs; each ECO round is a full reroute of about 37 minutes at a peak of 21.8 GB.

The gap from global route to the extracted route is 10.7 ps, where bank_v (the first bank with the via factor) had 14.0 ps and bank_u 57.9 ps.

Sign-off (bank_signoff_z)
-------------------------

``signoff run signoff/pool_bank.toml -j 6 --out build/signoff/pool_bank_z --record`` on the final database, GDS and views, beside the top's flow and the correlation below; 24 minutes. It ends ``SIGNOFF FAIL pool_bank (not signed off): 21 passed; failed: electrical; open: bench, coverage, mutants, gatesim, slack, clocks``. Its figures are in runs/signoff.csv.

- electrical: every limit is met at every corner. It fails only because the pending row pool_bank:electrical has nothing left under it, and the row is now removed (bank_signoff_u had 4 pins over 320 ps at SS).
- slack: setup -24.6 ps at SS on 215 of 37,752 endpoints, from ``u_control.s2_bypass`` into ``u_data.s3_data[300]``. Hold is met in both modes at every corner (+2.3 ps at worst).
- clocks: port-register skew is 72.7 ps at SS against 47.2 on 480 of 12,043 port registers (``u_lanes.g_line[79].stored[3]`` at 466.7 ps against a mean of 394.0 ps), 68.2 ps at TT and 67.4 ps at FF. bank_signoff_u had 53.2 ps on 28. Clock-pin slew and the other clock items pass.
- bench, coverage, mutants and gatesim: the ``copy`` and ``spill_wait`` runs fail as before, on the frozen RTL.
- LVS, DRC, routing, IR drop (static), power (113.1 mW at TT), equivalence, crossings, macros, SDC, exceptions and constrained pass.

RC correlation (rc_bank_z)
--------------------------

``make rc-correlation RC=build/rc_z RC_RUN=bank_z RC_THREADS=4`` extracts the final database with OpenRCX and times the 1,000 worst paths at SS on the extraction and on global-route estimates with the committed table:

.. code-block:: text

   worst setup slack -24.6 ps extracted, -27.1 ps global route
   paths 1000, 265 of them timed through the extracted pins
   delay error (global route - extracted) / extracted: mean -1.33%, deviation 1.25%, largest +5.71%
   paths beyond 5%: 3
   FAIL 3 of 1000 paths differ by more than 5% between global route and extraction

The three paths beyond 5% run from ``scan_en`` into scan-enable pins (+5.5 to +5.7%). On bank_v, 58 paths were beyond 5%, all from ``s2_bypass`` into ``s3_data``; none of that class is beyond 5% here. The target (none beyond 5%) is missed by 3 paths.

Stage margins
-------------

``make stage-margins-derive RC=build/rc_z RC_THREADS=4`` times the 1,000 worst endpoints of the extracted final database at each earlier stage's database with the committed table:

.. code-block:: text

   stage   check  endpoints  missing  largest loss  mean loss  margin
   place   setup       1000        0        +138.7       -2.8     140
   place   hold        1000     1000             -          -       -
   cts     setup       1000        0         +71.7      +22.7      75
   cts     hold        1000        0         +21.4       +1.2      25
   grt     setup       1000        0         +20.0       +1.1      25
   grt     hold        1000        0         +11.7       -0.8      15

These are now the bank's margins in flow/margins.txt (they were 130, 80 and 45 ps of setup and 35 and 50 ps of hold, from bank_eco_u). ``make stage-margins`` on bank_z fails all five, since its stages were built to none: place -30.5 against 140, tree -23.2 against 75 and +6.6 against 25 of hold, global route -38.5 against 25 and -14.4 against 15 of hold.

What was not done
-----------------

- The port-register skew was not traced in bank_z.
