Floorplan
=========

The image is placed without region constraints. The I/O banks fix the ends
of the design: the four Ethernet ports sit at the left and right edges beside
banks 6 and 3, and the SDRAM controller, host emulator, trace and register bus
gather along the top edge beside banks 0, 1 and 7, where the SDRAM pins are.
The core fills the rest of the device.

Block RAM
---------

The LFE5U-85F has its 208 block RAMs in four rows of 52 (51 in the lowest),
each row spanning the width of the device. The image uses 207 of them, so the
placer has no choice of site, and the memories of every unit are spread over
all four rows.

.. table:: Block-RAM rows

   ====== ===== ==============================================================
   Row    Sites Contents in the placement of 718db5f, seed 3
   ====== ===== ==============================================================
   Y 22   52    payload 25, message unit 8, translation cache 5, others
   Y 46   52    payload 24, message unit 9, tracker bank 2 7, others
   Y 70   52    payload 20, message unit 8, tracker bank 3 5, others
   Y 82   51    tracker banks 0 and 1 24, tracker bank 3 7, others
   ====== ===== ==============================================================

The payload memory is 18 groups of four block RAMs. Its write bus reaches all
18 groups and its read data returns from them through a registered
multiplexer. With the groups in three rows these buses take about a seventh
of the placed wire length (runs/full-size-3.md, Where the wires go).

Routing
-------

At 88.5% of the logic cells the image does not route (runs/full-size-3.md).
The overuse is spread evenly over the device, with the largest share on the vertical
length-2 wires, so no local floorplan change is expected to remove it alone.
A region that keeps the payload's block RAMs in the two middle rows was tried
and changed nothing within four router iterations. The floorplan is to be
fixed once the logic has come down far enough to route.
