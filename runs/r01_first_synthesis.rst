First synthesis and the choice of PASID_ENTRIES
===============================================

Run ``r01`` synthesized the whole RTL at commit ``cf96e09`` with the project's
synthesis script, slow corner, LVT flops (``make synth``).

.. list-table::
   :header-rows: 1

   * - netlist
     - PASID_ENTRIES
     - cells
     - registers
     - area (um2)
     - estimated slack (ps)
   * - first RTL
     - 64
     - 85,226
     - 14,094
     - 16,991
     - +3
   * - request table slimmed (``ca1fa2e``)
     - 64
     - 81,016
     - 14,108
     - 16,599
     - +12
   * - default set to 32 (``84fb53a``)
     - 32
     - 72,229
     - 12,828
     - 15,497
     - +13

The request table was the largest unit at about 44,000 cells, twice and a
half the plan's allowance for the OST state, CAM, replay control and
timeout. We replaced its per-entry waiter counters by the replay-queue
position of the last waiter and its 128 generation incrementers by one
shared incrementer at allocation, which saved 5%. The rest of its size comes
from about 6,000 flops of per-entry state (three cells each with the kit's
QN-only flops) and from the 128-way reads, which we kept.

The plan sets PASID_ENTRIES, within 32 to 96, so that the count comes
nearest 50,000 cells. Every setting in that range is above it, so the
default is 32, which also shortens the S2 PASID search, the critical path
of the first netlist. The block stays about 45% over the plan's size
estimate, and under the specification's ceiling of 100,000 cells. After the
testbench fixes (``164d35a``) synthesis gives 79,623 cells, 13,757
registers and 16,377 um2.
