r05: both levels placed with a 16-entry return stack
====================================================

Commit dbea210, ``make BUILD=build/r05 part part-report top top-report``. The
partition was synthesized with ``RAS_DEPTH`` 16 (r01), scan-replaced, placed
at 52% starting utilization and abstracted; the top was then placed with four
copies of that abstract. The flow's scan scripts were being edited in the
working tree while this run read them, and in this run the scan swap left
every scan enable unconnected (found by the floorplan check afterwards and
fixed in commit 6bcd82a). Its timing therefore leaves out the scan-enable
loads, and run r06 supersedes its figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``te_part``
     - ``te_top``
   * - cells (no taps, no macros)
     - 25,935
     - 17,645
   * - cell area (um2)
     - 4,169
     - 2,466
   * - utilization (cells, taps, macros)
     - 52.1%
     - 49.2%
   * - LVT / RVT / SLVT share of cells
     - 31.1 / 60.4 / 8.5%
     - 33.4 / 60.6 / 6.0%
   * - func SS setup WNS / TNS (ps)
     - 24.3 / 0
     - 104.9 / 0
   * - func FF hold WNS / TNS (ps)
     - -5.3 / -53.1
     - 13.2 / 0
   * - shift SS setup WNS (ps)
     - 851.4
     - 5,619.3
   * - shift FF hold WNS (ps)
     - -5.3
     - 13.2

The partition's worst setup paths run from the E0 group register through the
E1 decode to the read pins of the jump target cache and the counter banks:

::

    u_intake.item[2]/QN  u_cache.u_ram.u_ram/raddr_in[4]        24.3
    u_intake.item[2]/QN  u_counters.g_bank[3].u_ram.u_ram/ren_in 29.3
    u_intake.item[2]/QN  u_decode.decoded[65]/D                 31.4

The top's worst path is a W data register to a scan output, then the staging
read into the W data registers:

::

    u_axi_master.axi_wdata[12]/QN           scan_out[17] (output)          104.9
    u_stage_buffer.read_bank_held[0]/QN     u_axi_master.axi_wdata[112]/D  140.3

The partition's hold misses at FF are flops that drive register-file write
pins, with their 50 ps hold time, and are left to the hold repair after the
clock tree. The top's utilization is below 52% because its core is set by the
2.5:1 outline around the partitions, not by its own cells. Clock trees,
routing, IR drop and DRC were not run.
