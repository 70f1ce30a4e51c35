Placement regions
=================

The first placements held each slice's cells in its column with region groups (``odb::dbRegion_create``, ``dbGroup_create``), made before global placement. They were run on a stand-in netlist with the real ports, hierarchy and macros (26,369 cells), while the RTL was being written.

Result
------

The global placer diverged in every attempt:

.. code-block:: text

   [INFO GPL-0015] Region area:                790521.923 um^2
   [INFO GPL-0017] Fixed instances area:       2927900.589 um^2
   [INFO GPL-0019] Utilization:                    -2.149 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counts every fixed cell and blockage of the core against each region, not those inside it, so each region's free area is negative. Exclusive regions, and regions of four boxes that leave the banks out, gave the same figures. Two other attempts failed as well:

* Regions made after a free global placement, for the detailed placer to enforce. Half the slice cells lay outside their column, and ``detailed_placement`` stopped with DPL-0017 after five minutes.
* Each pair's cells placed alone, fenced by hard blockages, with all other cells held. The placer adds up the area of blockages and of the cells under them, so it first computed -100% utilization, and with narrower fences it stalled at an overflow of 5.15 and diverged after 11 minutes.

Fix
---

The regions are dropped. Every cell is seeded in its zone before global placement (slices in the read channel of their pair, the register port in the west zone, the rest below the tables), global placement starts from the seeds, and the legalization stage counts the cells of each pair that lie in its column. The next runs judge whether the seeds and held distribution leaves are enough.

============================  ==============  =====================
Attempt                       Stage reached   Time
============================  ==============  =====================
Region groups                 GPL-0305        80 s
Regions after placement       DPL-0017        915 s
Fenced pair placement         GPL-0305        677 s
Seeds, no regions             legalized       110 s + 12 s
============================  ==============  =====================
