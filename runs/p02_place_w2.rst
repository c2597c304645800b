p02: placed run, WINNERS = 2
============================

Same flow and settings as p01, RTL of commit ff57b66 with ``WINNERS`` = 2.

.. image:: p02_place_layout.png
   :width: 480

::

   cells 26555              (synthesis)
   core_width_um 2083.20
   core_height_um 1666.98
   setup_wns_ns -0.087
   setup_tns_ns -1.132
   placed_cells 32761
   buffers 6280

.. list-table::
   :header-rows: 1

   * - Run
     - WINNERS
     - Synthesized cells
     - Placed cells
     - Setup WNS (slow, ideal clocks)
   * - p01
     - 3
     - 27,679
     - 34,184
     - -0.079 ns
   * - p02
     - 2
     - 26,555
     - 32,761
     - -0.087 ns

``WINNERS`` = 2 comes nearest 32,000 placed cells and is kept. The worst path
is again the SRAM read data of link 4 into its read-data register through
three buffers (-0.087 ns with ideal clocks)::

   u_link[4].u_sram.u_macro/B_DOUT[13]   6.918   6.918 ^
   wire18463/X (sg13g2_buf_4)             0.203   7.121 ^
   wire17704/X (sg13g2_buf_8)             0.205   7.326 ^
   place16199/X (sg13g2_buf_16)           0.264   7.590 ^
   u_link[4].u_read.slot1_word[13]/D      0.149   7.739 ^
   library setup time                    -0.414
   slack (VIOLATED)                              -0.087

The picture shows the SRAMs in two columns of facing pairs, the link write and
read logic along channels A (north) and B (south), the readout stages in the
spine and the sort region filling the east third.

Not run: clock tree, routing, IR drop.
