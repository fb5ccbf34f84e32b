Bank global route on this machine: repair passes and register-file clocks (bank_grt_z)
======================================================================================

The build folder was empty at the start of this pass, so the bank was built again from the committed flow of commit ``c551bcd`` (frozen RTL of commit ``62fdabe``) with ``make bank BANK_THREADS=8``. OpenROAD is 26Q2. Placement came out equal to bank_place_v (setup -30.5 ps, TNS -8,753.3 ps, hold -7.4 ps, 7,393.4 um2), and the tree stage within a few ps of bank_cts_v (-30.1 ps, TNS -1,534.2 ps against -1,586.4 ps, hold +7.3 ps against +8.5 ps). Global route did not: it read -119.4 ps (TNS -103.8 ns, hold -1.2 ps) where bank_grt_v had read -79.3 ps. The chain was stopped at the start of the route, and the global-route stage was read.

All trials below start from that placement (build/bank/5_place.odb) or tree, on the same machine, and each figure is the stage's own closing report at SS (setup WNS / TNS / hold WNS in ps).

Setup repair at global route
----------------------------

The stage ran ``repair_timing -setup -repair_tns 0 -max_passes 20``. Its log shows the repair on the worst endpoint stopping after 20 passes at -119.7 ps, having gained 12 ps from -131.9 ps, and the closing swap of threshold voltages on the rest. The passes were still gaining when they stopped.

.. list-table::
   :header-rows: 1

   * - trial (4 threads, from the tree of the first build)
     - repair
     - global route after repair
     - time
   * - as committed
     - worst endpoint, 20 passes
     - -119.4 / -103,808.0 / -1.2
     - 
   * - A
     - worst endpoint, 200 passes
     - -55.0 / -11,904.3 / -1.2
     - 14 min 24 s, 2.7 GB
   * - B
     - every endpoint, 20 passes each (``-repair_tns 100``)
     - -59.0 / -23,211.4 / -1.2
     - 24 min 22 s, 2.8 GB

A went into the flow (``flow/bank/grt.tcl``). The same stage at 8 threads gave the same figures as A at 4.

Where the misses are (global route of the committed tree, before trial A)
-------------------------------------------------------------------------

One path per endpoint, the 300 worst, grouped by start and end register. These were read in a session of their own that ran a fresh global route on the stage's database (``-138.8`` ps there against the stage's -119.4 ps, since the stage's own figure comes from its incremental route).

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ps)
     - class
   * - 28
     - -138.8
     - ``u_ports.write_address`` into ``u_lanes.s2_lanes``
   * - 248
     - -106.6
     - ``u_ports.read_address`` into ``u_data.s3_data``
   * - 17
     - -98.3
     - ``u_misses.spill_head`` into ``u_misses.up_wr_data``
   * - 3
     - -95.7
     - ``u_control.s2_bypass`` into the data files' ``raddr_in``
   * - 2
     - -83.7
     - ``fill_entry`` into ``u_data.g_s2[*].s2_data_pair``
   * - 2
     - -80.5
     - ``u_tags.far_bypass`` into the data files' ``raddr_in``

The worst slack on each side of every register file, in the same session (the register mean is 466.9 ps at SS):

.. list-table::
   :header-rows: 1

   * - files
     - clock at SS (ps)
     - worst setup into the file
     - worst setup out of the file
     - worst hold into the file
   * - data files 0 to 7
     - 353.1 to 518.3
     - -95.7 to +50.0
     - +326.4 to +557.4
     - -27.8 to +34.9
   * - tag files 0 to 3
     - 339.6 to 356.4
     - -5.1 to +15.9
     - -10.5 to +48.2
     - +35.0 to +45.2

The data files were clocked 50 ps ahead of the registers for their input hold, as every file was. Their read address comes through the tag compare and the hit-way select, and misses, while their read data has over 300 ps to spare. The tag files are tight on both sides. The one data file that the tree had put late (slice 2, 518.3 ps) met setup into it and missed hold by 27.8 ps.

Register-file clocks by kind
----------------------------

The tree stage now sets the target arrival per kind of file: the tag files keep their 50 ps advance, and the data files get their own.

.. list-table::
   :header-rows: 1

   * - trial (global-route repair A)
     - data files' advance
     - leaf buffer
     - tree stage
     - global route before repair
     - global route after repair
   * - committed tree
     - 50 ps
     - beside the file
     - -30.1 / -1,534.2 / +7.3
     - -165.7 / -131,326.8 / -23.3
     - -55.0 / -11,904.3 / -1.2
   * - D0
     - 0
     - beside the file
     - -20.9 / -87.4 / +5.3
     - -287.1 / -298,078.7 / -106.1
     - -33.4 / -10,942.1 / -27.7
   * - Dm30
     - -30 ps (after the mean)
     - beside the file
     - -25.6 / -3,201.3 / +7.9
     - not run
     - not run
   * - D0P
     - 0, tree stage repair with 200 passes
     - beside the file
     - -7.6 / -23.8 / +5.3
     - -206.0 / -166,196.5 / -126.5
     - -47.9 / -20,195.5 / -33.1
   * - DT
     - 0
     - at the tap's driver
     - -23.2 / -213.5 / +6.6
     - -193.3 / -208,714.1 / -65.0
     - -38.5 / -2,449.3 / -14.4

In D0 the hold repair at global route stopped on a setup conflict after 24 buffers (RSZ-0066). Its worst hold misses before repair were scan hops between line registers (``u_lanes.g_line[86].stored[14]/SI``, -106.1 ps). A data file's buffer stood beside the file and took its wire from a net of the tree's third or fourth level, and that wire slowed every register below the net. In DT the buffer stands at the driver of the tap's net and drives the long wire itself, and hold before repair fell from -106.1 to -65.0 ps. D0P shows that more passes at the tree stage overfit the placement estimates.

DT, read as above in a session of its own (register mean 467.4 ps at SS):

.. list-table::
   :header-rows: 1

   * - files
     - clock at SS (ps)
     - worst setup into the file
     - worst setup out of the file
     - worst hold into the file
   * - data files 0 to 7
     - 479.3 to 540.7
     - +16.0 to +63.3
     - +266.6 to +511.1
     - -50.3 to +17.3
   * - tag files 0 to 3
     - 354.0 to 378.9
     - +28.2 to +41.9
     - +14.9 to +29.5
     - +1.5 to +32.4

The read-address classes are gone from the 300 worst. What is left starts at ``u_ports.read_address`` and ends in ``u_data.s3_data`` (186 endpoints), the miss registers' lines and lanes (``u_misses.g_fill``, ``g_spill``) and ``u_replay.address``. These are the S1 read address through the hit decision into the enables of wide registers; this session's fresh global route reads -103.4 ps on them where the stage reads -38.5 ps. The data files arrive 12 to 73 ps after the register mean at global route, later than the target, since their buffer now drives the long wire on global-route wires. Their input hold is left to the delay cells of the hold repair.

DT went into the flow (``flow/bank/cts.tcl``), and the bank was built again from the tree stage (bank_z, runs/bank_z.rst).

What was not done
-----------------

- The paths of the ``u_ports.read_address`` classes were not read in detail.
- No trial was routed. The stage's figure after repair and a fresh global route of its database differ by up to 65 ps, and the route will decide which one holds.
