Global routing overflow at the channel mouths
=============================================

With the core sized for 53% at the end, the west strip is 264 um wide against the plan's 300 um and the logic
channels 220 um high against 235 um, while the strip still held the parser, the four writers and the register
block at about two thirds of its area. The first routed layout left overflow on one gcell edge, and detailed
routing was stopped until global routing ran without any.

.. code-block:: text

   violation type: Vertical congestion
           comment: capacity:16 usage:17 congestion:1
           bbox = (1080.0000, 849.6000) - (1087.2000, 856.8000) on Layer -
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Every overflow that followed lay where wires turn between a logic channel and the centre channel or the west
strip, and mostly on wires that cross from one channel to the next. Displays 1 and 2 each have one bank in a
channel apart from their other two, and the writers, the parser and the register block sent their buses
through the strip's east edge and the centre channel. The layer adjustments of the flow were found to change
nothing in the router, so every fix had to move the demand or the blockages.

Changes kept, in the order made:

- The grid's via stacks from the rails to TopMetal1 took a third of a gcell's vertical tracks along every strap.
  They now use one cut a layer, and the TopMetal1 straps leave out the centre channel and the lane in the strip.
- The centre channel has no rows beside the macros, and the macro halos continue across it at the channel
  mouths, so that the wires between channels pass it without pins in the way.
- The lone bank of display 1 in the east column has its input cells in channel 1, beside its display's other
  banks. Only the 64 macro inputs and the address cross to it, through the east strip.
- The writers stand at the west ends of the logic channels, next to the banks that they write, and the parser
  fills the strip behind the input pins. It leaves a 40 um lane along the strip's east edge for the wires that
  turn there.
- Logic that synthesis moved into the top level joins the region of the cells that it is wired to. Left free,
  the logic between the parser and the writers stood at the mouth of channel 1.
- Global placement is routability driven at a target density of 0.45.

The check of the router's report was itself wrong for a while. The router writes the report only when a route
ends with overflow, so a report from an earlier run was read after a clean route. The stage now deletes it first.

.. list-table::
   :header-rows: 1

   * - Layout
     - Gcell edges over capacity
     - Setup slack after the tree
   * - First routed layout
     - 1
     - +0.267 ns
   * - Rows and straps out of the centre channel
     - 10
     - +0.432 ns
   * - Writers moved along the pin edges of channel 1 (dropped)
     - 263
     - +0.441 ns
   * - Lane beside the parser, writers 0 and 3 at the channel ends
     - 1
     - +0.371 ns
   * - All writers at the channel ends, top-level logic in regions, straps out of the lane
     - 0
     - +0.581 ns
   * - Merged RTL, before the wider lane
     - 1
     - +0.763 ns
   * - Merged RTL, final flow
     - 0
     - +0.711 ns

Slacks are the layout's own, at the slow corner after the clock tree. The final layout and its sign-off are in
the record of the final run.
