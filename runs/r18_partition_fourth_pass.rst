Run r18: partition, fourth pass, signed off
===========================================

The partition was built again from global placement with the flow of commit 547a8a1, on 4
threads, against the RTL of commit a070cbb, and signed off in full. It is the first partition
run that says SIGNOFF PASS.

Causes of the two misses of run r13
-----------------------------------

The record of run r13 put both misses down to nets that the flow had left alone. Reading the
nets of the routed database showed otherwise.

The register ``u_mbist_engine.state[5]`` sat on a leaf net that the split step had made. The
step groups registers within 150 um along one axis only, and this group held three registers
above SRAM 0 and one below it. The group's centre fell on the SRAM, so its ``sg13g2_buf_8``
was legalized into the channel above, and it drove the register below around the SRAM over
224 fF of wire. The tree builder does the same with its own leaf buffers: 11 clock nets had
registers across an SRAM from their driver, among them the capture registers of ADC 0 at
167 ps at the slow corner.

Global placement had pulled the capture gates, inverters and registers of ``A_DOUT[0]`` to
``A_DOUT[18]`` of ADC 0 toward the west band, 83 to 313 um from the pins. Before routing the
estimate for ``A_DOUT[14]`` was 38.5 fF, under the margined limit of 44.8 fF, and extracted it
was 64 fF. The repair after routing finds such nets but inserts no buffer on them (EST-0027,
wire-load fallback). It also ran with no slack margin, since the routing stage drops the
flow's margins, and it timed the ports against the register chosen before routing, whose clock
arrived 61 ps after the mean at the fast corner. A first build with only the clock fix failed
hold by 33 ps on ``reg_addr[2]`` for that reason.

Fixes
-----

* After global placement, the cells from each ``A_DOUT`` pin to its first register are placed
  just outside the pin's edge of the SRAM (293 cells).
* After the tree, a clock driver whose registers lie behind a macro is moved to them, or
  copied beside them where it keeps registers on its own side (11 nets: 7 moved, 4 copies).
  The same step finds no such net at the top.
* The repair after routing re-reads the SDC on the routed tree and keeps the flow's setup and
  hold margins.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r18
   * - worst clock pin slew, typical / slow corner
     - 202.5 / 282.3 ps
     - 57.2 / 99.0 ps
   * - worst SRAM output load, slow corner
     - 64.41 fF
     - 15.18 fF
   * - setup slack, slow corner
     - +0.630 ns
     - +0.388 ns
   * - hold slack, fast / typical / slow corner
     - +0.038 / +0.103 / +0.197 ns
     - +0.026 / +0.075 / +0.155 ns
   * - clock latency, skew, port skew
     - 1.902, 0.451, 0.135 ns
     - 1.902, 0.364, 0.166 ns
   * - placed cells, utilization (sign-off's count)
     - 18,762, 52.6%
     - 18,813, 52.7%
   * - power, peak workload window, slow corner
     - 33.59 mW
     - 33.67 mW
   * - static IR drop from the landing points, 1.0 x peak
     - 0.384% (4.15 mV)
     - 0.390% (4.21 mV)

Sign-off::

   SIGNOFF PASS acq_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Weaknesses
----------

With the capture registers at the pins, ADC 0's read data runs from below SRAM 0 up to the
north pins, and the placement repair's buffers for it were legalized into the channel above
the SRAM. That is the new worst setup path (+0.388 ns, ``read_data[39]`` to ``rd_data[39]``).
The buffers that the repair after routing inserts are sized without wire parasitics: 49 pins
exceed the flow SDC's own target of 0.45 ns (13 in run r13), the worst a ``sg13g2_buf_1``
driving 174 fF at 1.10 ns. Sign-off's electrical check, which reads the Liberty limits, passes
(worst 0.520 of 0.595 ns, on an SRAM ``A_DIN``). Hold at the fast corner is thinner than in
run r13, because the flow's extraction still reads hold about 24 ps better than sign-off's.
The top was placed and routed against the views of run r13; the views of this run have the
same LEF.
