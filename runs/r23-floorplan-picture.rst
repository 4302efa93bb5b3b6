=======================================
r23: a floorplan picture for the README
=======================================

The README showed the routed top (``doc/images/dba_top_final.png``), in which the M8 and M9 straps and the
routing over the SRAMs hide the eleven SRAMs, their orientation and the keep-out. The floorplan could not
be read from it.

``scripts/floorplan_picture.py`` now draws the routed DEF of the top with KLayout's painter, from the DEF's
components, blockages and pins and the LEFs' sizes, and ``make floorplan-picture`` writes
``doc/images/dba_top_floorplan.png`` (900 x 712 px, about 87 kB). It shows the die, the eight tiles with
their names and orientation, every SRAM with its orientation and a bar on its pin edge, the macro halo
read from ``flow/top/floorplan.tcl``, the keep-out with its blocked layers, and the ports of each edge
with their group and layer. Standard cells are drawn faintly, and fillers, taps and straps are left out.
The caption names the DEF and its stage hash, and the PNG's metadata names the script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - README picture
     - routed layout, 1,200 px, power mesh on top
     - floorplan drawing, 900 px
   * - SRAMs and orientation visible
     - no
     - all eleven, with pin edges
   * - keep-out visible
     - no
     - yes, with its layers

The script was seen to fail, and to write no file, on a missing tile LEF, a floorplan script without the
halo setting, a DEF without its die area, the unplaced floorplan DEF, a missing DEF and an output folder
that does not exist. Two runs on the same DEF gave the same bytes. The routed picture stays in
``doc/images`` for the run records.
