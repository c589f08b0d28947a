Run r06: top placed with the registered set and split index copies
==================================================================

The top's worst placed path in run r03 was the four-way compare and margin subtract of the
deskew controller (-0.738 ns before the repair step), where one size-1 flop of ``index_q``
drove 0.245 pF. The set buffer's slot select into the crossbar had +0.25 ns, with 2.9 ns of
buffer tree on the select. Commit c21814b gave the compare network and the limit's data path
separate copies of the indices, held the emitted set in a register that the crossbar reads,
and took the reset off the set and skid data registers. Both levels were placed again at 8
lanes with the flow of commit b6e4598 (4 threads), and the top's placement repair step was
run after.

.. list-table::
   :header-rows: 1

   * - worst setup slack at the slow corner (ns)
     - r03, before repair
     - r03, after repair
     - r06, before repair
     - r06, after repair
   * - ``core_clk``
     - -0.738 (19 endpoints)
     - +0.030
     - +0.695
     - +0.685
   * - asynchronous (reset recovery)
     - +0.668
     -
     - +0.815
     - +0.793
   * - ``axi_clk``
     - +1.516
     -
     - +1.726
     - +1.714

Worst hold slack after repair was +0.626 ns at the fast corner. The compare's endpoint moved
from -0.738 to +0.931 ns. The worst paths are now reset recovery into ``top_regs`` (+0.59 ns)
and ``scan_in`` into ``u_part0`` (+0.69 ns). The path into the emitted-set register has
+0.862 ns and is limited by the fan-out of its load select to 384 bits (7 buffers, 3.6 ns).
At 12 lanes that fan-out grows to 576 bits, which this run did not place.

The top placed 18,985 instances against 18,890 before. The count includes 1,380 new tie cells,
because SG13G2 has no flop without a reset pin and the flow ties each unused reset pin with a
cell of its own.
