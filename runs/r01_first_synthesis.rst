r01: first synthesis at four lanes
==================================

The whole RTL was synthesized for the first time with four lanes a tile,
through the project's own Yosys script (``make synth``), with the tile kept as
a separate level and black-boxed at the top. The netlists are the first scan
candidates, before the flop swap.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area (um2)
   * - msm_tile (4 lanes)
     - 53,079
     - 7,573
     - 10,828
   * - msm_engine, top's own logic
     - 74,468
     - 11,760
     - 10,869

Four tiles and the top come to about 287,000 cells, two and a half times the
planned 114,000, and the top is far over the 42,000 that its size limit allows
(1.5 times the planned 28,000).

Cause
-----

- ASAP7 has no flop with an enable, so each register that holds its value
  costs a multiplexer as well. The plan's estimate counted about 0.14 um2 a
  cell and did not allow for this.
- In the tile, each lane kept an eight-word ring as its operand window
  (512 flops a lane) and a six-stage multiply pipeline.
- In the top, the station was 52,500 cells: four filter pipes (about 19,000),
  seventeen copy slots each holding a whole descriptor (about 15,000), six
  links (7,000), the crossbar (4,800) and a deep output FIFO (2,600).

Decision
--------

- LANES is set to three, the value nearest the planned cell count, since no
  lane count in the allowed range comes near 114,000.
- The station and the tile get an area pass that keeps every function: copy
  slots store only the fields their endpoint needs, the filter pipes share
  their adders, and the lanes shrink their windows and multiply pipelines.
