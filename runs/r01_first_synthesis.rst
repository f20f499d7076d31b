r01: first synthesis and the return stack depth
===============================================

Both levels were synthesized by the project's flow (ASAP7, WC corner, LVT, RVT
and SLVT, empty adder map, DFFHQx4 barred so that every flop has a scan twin)
from commit 1bb32ab. The partition was synthesized five times with the return
stack depth ``RAS_DEPTH`` set to each value below, in copies of that commit,
to find the depth that brings it nearest the specification's 26,000 cells.
The counts are Yosys's totals, buffers and macros included.

.. list-table::
   :header-rows: 1

   * - level
     - ``RAS_DEPTH``
     - cells
     - flops and clock gates
   * - ``te_part``
     - 16
     - 26,229
     - 5,952
   * - ``te_part``
     - 20
     - 26,854
     -
   * - ``te_part``
     - 24
     - 27,338
     -
   * - ``te_part``
     - 28
     - 27,713
     -
   * - ``te_part``
     - 32
     - 28,666
     - 6,737
   * - ``te_top`` (own logic)
     - 32
     - 16,614
     -

Each entry of the return stack costs about 47 flops and their read and write
muxes, so the count falls by 1,000 to 2,400 cells from 32 to 16 entries; ABC's
mapping moves the steps by a few hundred cells either way. 16, the smallest
depth that the specification accepts, is nearest 26,000 (229 over), so
``RAS_DEPTH`` is set to 16. The top's own logic is 614 cells over its estimate
of 16,000, and the whole block comes to about 4 x 26,229 + 16,614 = 121,500
synthesized cells before placement, clock tree and hold repair.
