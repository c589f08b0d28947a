Mbarara-ACQ power integrity
===========================

Mbarara-ACQ is supplied only through twelve TopMetal2 taps on the top level ``acq_top``, six
VDD and six VSS, three of each on the north edge and three on the south edge. The top carries
the current from the taps to its own cells and to the landing points of the four partitions,
which sit at both ends of each partition's TopMetal1 straps. Each partition carries it from
its landing points to its own cells and SRAMs. Every supply segment therefore belongs to
exactly one level, and each level's sign-off run analyses its own segments with ideal supplies
at its sources (Mbarara-ACQ specification, section Power grid). This page gives the static IR
drop and the supply electromigration of both levels at the peak workload, and at 1.25 times
that, which is where the requirements set both limits.

Workload
--------

The peak workload is that of the specification (section IR drop). Every lane is locked on
noise-like ADC data, every SRAM writes and reads each sample, the crossbar is full and the
pulser bus toggles at half its bits. Its activity comes from the testbench's workload run
(``test=workload``) over the window that the run marks, and sign-off computes the power at
the slow corner (1.08 V, 125 C) in mode ``func``. At the top, each partition counts with the
power of its own sign-off run.

Static IR drop
--------------

Sign-off's ir check solves each net with its sources held at the supply and writes the worst
drop of each net into the run's ``report.json``, as the items ``drop/VDD`` and ``drop/VSS`` of
the check ``ir``. The item gives the drop as a share of the 1.08 V supply, in millivolts, and
the instance where it occurs. The generator reads the share and the supply voltage of the
run's VDD solution (``ir/VDD.log``), and it stops when the two figures of an item disagree or
when the item's limit is not the level's share below.

Static drop is proportional to the current, and the current to the power at a fixed supply, so
the drop at 1.25 times the peak power is 1.25 times the drop at peak. The specification shares
the limit between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share at peak
     - share at 1.25 x peak
   * - ``acq_top``
     - 1.0%
     - 1.25%
   * - ``acq_partition``
     - 0.6%
     - 0.75%

The requirements' limit is 24 mV per rail at 1.25 times peak, which is 2% of the 1.2 V
nominal supply. The table of both levels adds each level's worst drop at 1.25 times peak and
compares the sum with 24 mV. The two worst points lie in different places (the top's at a
partition's pins, the partition's at its own cells), so the sum is an upper bound for any one
cell.

Electromigration
----------------

The currents are sign-off's own per-segment results of the same IR solution,
``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` under the run's folder, in amperes. Each
segment joins two nodes. A segment between two nodes on one layer is a wire, and one between
two layers is a via of the cut layer between them. The generator scales each current by 1.25
and finds the wire's width, or the via's number of cuts, in the level's routed database. It
reads them with ``scripts/supply_segments.py``, the same code that the project's
electromigration check ``scripts/check_em.py`` uses.

The limits are the ``DCCURRENTDENSITY`` values of the kit's technology LEF, for every metal
from Metal1 to TopMetal2 and every cut from Via1 to TopVia2. A metal's limit is in mA per um of
width. The LEF gives one value for each cut layer and does not state its unit. We read it as
mA per cut, as the specification does (section Electromigration). Read as mA per um2 of cut,
a Via1 would carry a thirtieth of what the narrowest Metal2 wire above it may carry. The bar
is 50% of the limit, and the tables also count the segments at 40% or more, to show the
margin. A layer that carries supply current without a limit in the LEF stops the generator,
as it fails the check.

Estimates
---------

The SRAMs' power comes from the kit's Liberty model of the macro, with its access energies at
the slow corner, plus 1.3 mW per SRAM for the share of the accesses that the power run does not
count (specification, section IR drop, and ``scripts/check_sram_power.py``). Every figure on
this page includes that power, so every figure is an estimate to that extent. In run r56 the
two SRAMs take 5.83 of the partition's 33.62 mW. The top's figures rest on the partitions'
power, which includes the SRAMs, and in run r59 the partitions take 134.49 of the top's 166.86
mW. The partition's Metal4 segments are the SRAMs' own supply pins and carry only SRAM current,
so they rest on the model more than the others.

Results
-------

The tables and maps below are written by ``scripts/power_integrity.py``, which ``make
power-integrity`` runs on the sign-off run of each level. The runs are given on the command
line, and every table names them.

.. code-block:: sh

   make power-integrity PARTITION_RUN=r56 TOP_RUN=r59 \
     SIGNOFF_PARTITION=build/signoff/acq_partition SIGNOFF_TOP=build/signoff/acq_top

The generator stops with a message, and writes nothing, on a missing file, an unparsed line
of a current file or report item, or a supply layer without a limit. ``make
handoff-tables-bad`` shows each of these on a bad input.

.. include:: power_integrity_tables.rst

In runs r56 and r59 both levels meet their IR shares, and the sum of both stays under 24 mV
on each rail (10.40 mV on VDD, 10.24 mV on VSS). Both levels meet the electromigration bar on
every layer, with VSS Metal1 the highest (39.1% in the partition, 44.3% at the top). Sign-off's
IR solver joins every pin shape of a cell into one node, so rows of cells carry lateral current
in its model that the rail itself does not. ``scripts/check_rail_em.py`` bounds each rail span
between its ties by the current of its own cells instead, and reads 31.6% in the partition and
37.6% at the top at worst (``make signoff``, run r59).
