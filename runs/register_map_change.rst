Register map beside its units
=============================

Release 1.0 kept every configuration register, and the read multiplexer over the state, in the
register port's core side in the spine. Every unit that uses a configuration word was wired to
that central bank, and the bank was wired to the state registers for reads. The bus report of
the release layout (Floorplan against the data flow, Longest buses) gives the cost in wire:

.. list-table:: Buses of the central register map, release layout of 19268a9
   :header-rows: 1

   * - Bus
     - Nets
     - Routed
   * - vector registers to register port (state ``x_q`` for reads)
     - 558
     - 353 mm
   * - register port to vector registers (process noise, epoch length, state writes)
     - 270
     - 146 mm
   * - register port to predictor (baselines)
     - 359
     - 64 mm
   * - register port to four groups (configuration)
     - 43
     - up to 5.2 mm each

The remaining global-route overflow of that layout sits where these buses leave the geometry
room round the COV1 and GEOM stack (Closure with margin, Routing headroom), and the repair
buffers on them count towards the 44.3% utilization. The buses are configuration, written a few
times a second, so they carry no throughput and can be made narrow.

The change
----------

The register port keeps its host side, the crossing, the access sequence and the registers
that belong to the spine (``CONTROL``, ``STATUS``, the page, MBIST and window registers). Its
core side drives one narrow path to four register banks, each placed with the unit that it
configures:

.. list-table::
   :header-rows: 1

   * - Bank
     - Words
     - Serves
   * - predictor bank
     - ``EPOCH_SECONDS``, ``BASELINE[0..8]``
     - the predictor, and the filter's time update for the epoch length
   * - filter bank
     - ``PROCESS_NOISE[0..13]``, the ``STATE`` word select
     - the vector registers
   * - channel bank
     - ``CHANNEL[0..31]``
     - the dump input, and the predictor for the enable bits
   * - residual bank
     - ``POWER_REF``, ``VAR_CODE``, ``VAR_CARRIER``
     - the residual buffers

The path is the access's word address (address bits 8 to 2), its write data and a write
strobe, all from the access sequence's command registers, and one 32-bit read word back from
each bank. A bank's read word is the addressed word, or zero when the word is not its own, and
the register port loads its read data from the OR of the four read words and its own words in
the access's execute cycle, as before. The ``STATE`` words are selected at the vector registers
from the path's word address, so 32 bits travel instead of 448. The write strobe is given only
for words below 0x200 and loads the addressed bank word at the end of the same cycle, so the read
data of a write still hold the value from before it. Each word has one register, so no two
copies can differ.

Every bank is clocked below the register map's root gate, whose request already covers the
access from the synchronized request to its end, so the banks run only during accesses. The
term that held that gate open in reset goes. Every bank register is reset asynchronously, so
the reset values need no clock edge, and the testbench asserts both resets after time zero so
that a two-state simulator sees the edge.

A first version gave every bank a read register loaded in an extra fetch cycle of the access,
and kept a copy of ``EPOCH_SECONDS`` in the filter bank and of the channel enable bits in the
predictor bank. Its synthesis gave 9,304 flip-flops against 9,112 and 981,214 um2 of cells
against 972,974 um2, and the floorplan stage refused it, since the design then needs
3,958,533 um2 of core at 52% and the outline is frozen at 3,937,034 um2. The read path is
therefore a single cycle from the command registers through a bank and back, as the central
read multiplexer was, and the copies are gone.

What stays the same
-------------------

The function at every port and register is that of release 1.0, and the access takes the same
cycles (about 4 ``host_clk`` and 6 ``clk`` cycles for a round trip). A ``STATE`` read while the
filter runs returns the state register as it stands at the end of the execute cycle, as before.
The filter schedule does not change, so ``tests/cases`` and the model's cycle counts stay as
they are.
