Bank on the frozen outline (bank_s, bank_s2)
=============================================

The bank floorplan holds the 488 rows of RTL freeze since commit ``a7823ea`` (bank_r had one row more, from 54% utilization). Two banks were built on it from the RTL of commit ``309db70``.

- bank_s: ``make bank BANK_THREADS=8`` at commit ``dbcf457``, from an empty bank folder. Stopped in its route, after global route.
- bank_s2: the flow of commit ``db57107``, continued from bank_s's placement (floorplan, grid, scan and placement are the same scripts), ``make BANK=build/bank_s2 BANK_THREADS=6``.

What stopped bank_s
-------------------

Stage figures (setup WNS / TNS / hold WNS in ps at SS):

.. code-block:: text

   place: setup WNS -32.5 ps, TNS -5515.4 ps, hold WNS -7.4 ps
   cts: setup WNS -1.2 ps, TNS -1.2 ps, hold WNS 6.4 ps
   grt before repair: setup WNS -207.5 ps, TNS -132160.5 ps, hold WNS -317.8 ps
   grt: setup WNS -225.9 ps, TNS -160796.7 ps, hold WNS -92.1 ps

Both the worst setup and the worst hold path end at the clock pins of one data file, ``u_data.g_slice[2].u_data.u_macro``. Its clock comes through ``macro_clk_buffer_2``, whose net had 79.6 fF on the global route, 913 ps of slew at ``wclk`` and 403.6 ps of wire delay. The tree stage puts each file's BUFx12 at the driver of the nearest net of the register tree that arrives in the file's 40 ps window. With one row less that net stood 48 um south of the file's pins (buffer at y = 64.0 um, pins at y = 111.8 um); in bank_r every file's buffer stood within a few um of the pin row. The wire around the file ran about 400 um on M2 and M3.

The tree stage now adds a second BUFx12 beside the file's clock pins whenever the chosen net lies more than 20 um away, and then seeks the net among those that arrive 25 ps earlier, which is about the repeater's delay (``flow/bank/cts.tcl``, MACRO TAPS). The wire from the tree net to the repeater drives no register, so the global router keeps it on M4 to M6.

bank_s2
-------

All 12 files got a repeater. The files' mean clock is 32.4 ps ahead of the registers at SS (bank_r: 17.1 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - bank_s2
     - bank_r (489 rows)
   * - tree
     - -0.2 / -0.2 / +6.3
     - +1.0 / 0.0 / +6.4
   * - global route before repair
     - -164.3 / -173,333.4 / -29.3
     - -143.1 / -148,346.2 / -24.1
   * - after setup repair, useful skew, split
     - -58.6, -53.4, -53.4
     - -22.7, -22.7, -10.6
   * - global route
     - -2.6 / -14.1 / -19.4
     - -3.4 / -5.2 / -0.9
