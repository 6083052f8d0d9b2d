First routing of the block (route-r1)
=====================================

``flow/route.tcl`` with ROUTE_STEP=all and 8 threads, on the tree and repair
database of run cts-t5 (flow of commit f288ed7; the sources equal those of
that commit's flow stages). Global routing with the platform's 0.25
adjustment on M2 to M7, repair on global-route parasitics, antenna check,
detailed routing.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              951133        259355           27.27%             0 /  0 /  0
   M3             1364132        516518           37.86%             0 /  0 /  0
   M4             1044246        230554           22.08%             0 /  0 /  0
   M5             1157219        277193           23.95%             0 /  0 /  0
   M6              870383         80946            9.30%             0 /  0 /  0
   M7              878824         84054            9.56%             0 /  0 /  0
   Total          6265937       1448620           23.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1022928 um

Clock trees and slack on global-route parasitics, before and after repair
(setup at the slow corner, then hold with a 10 ps margin; 1,331 endpoints
had hold misses):

.. code-block:: text

   clock tree (global route)
     core_clk  fast    23031    214.4    238.3    275.5     61.1
     ctrl_clk  fast       64    226.0    227.5    229.6      3.6
     core_clk  slow    23031    352.2    377.0    424.7     72.4
     ctrl_clk  slow       64    353.3    355.8    360.0      6.7
     slow   setup WNS    -60.7  TNS    -4104.7  hold WNS    -14.0  TNS      -26.3
     fast   setup WNS     94.0  TNS        0.0  hold WNS    -28.8  TNS     -873.1
   after repair
     slow   setup WNS     -1.2  TNS       -6.8  hold WNS     14.9  TNS        0.0
     fast   setup WNS    146.4  TNS        0.0  hold WNS      5.4  TNS        0.0
   threshold share (global route): LVT 84.4%  RVT 15.4%  SLVT 0.2% of 90563 cells
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Detailed route
--------------

The detailed router took 41 GB at its peak and 1 h 9 min (8 h 18 min of
CPU). Violations after each iteration:

.. code-block:: text

   iteration 0   33,402   (21 min 46 s)
   iteration 1    5,519
   iteration 2    4,109
   iteration 3      301
   iteration 4       81
   iteration 5        6
   iteration 6        1
   iteration 7        1
   iteration 8        0
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   detailed route: 0 DRC markers
