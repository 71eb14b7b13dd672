r03: trial placement of the top
===============================

The top was placed through global placement with scan, on the RTL as it stood
at 17:27 UTC (between commits 0fb60f7 and a78dc40), with the tiles read from
an abstract and Liberty written from the placed tile of that time. Its timing
therefore rests on the tile's views and is an estimate.

Two settings differed from the committed ones for this trial: the die was
253 x 314 um with a 44 um spine, and the top's chains were allowed 1,100 flops.

.. code-block:: text

   scan chains: 8, 8158 flops, lengths 1019 to 1020
   wns max -379.0
   tns max -429049.2
     Sequential cell                        8158    2973.59
     Multi-Input combinational cell        32771    3581.14
   u_station.wr0_data_n[66]_reg/D (SDFHx1_ASAP7_75t_L)  837.84 1216.84 -379.00 (VIOLATED)
   Warning: There are 30 unconstrained endpoints.
     ahb_hrdata[28]
     u_tile0/cmd_dst[0]

Findings
--------

- The top's own cells (about 7,700 um2 of standard cells) don't fit the
  planned 34 um spine at the starting utilisation. The trial needed 44 um,
  which makes the die about 253 x 314 um against the planned 235 x 300 um.
  The outline is not frozen until the top's area settles.
- 8,158 flops need at least 14 chains of at most 600. The top now has 16
  chains of its own (package constant TOP_SCAN_CHAINS).
- The worst paths run from the station's crossbar into the tile write-port
  registers. The crossbar's select logic is not yet pipelined.
- Thirty endpoints are unconstrained because they are driven by constants:
  two read-data bits that no register uses, and command bits that the
  program never sets (addresses that are multiples of eight). The flow stops
  on them, so the committed settings don't yet give a placed top.
