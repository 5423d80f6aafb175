Memories
========

The memory release withdraws the 256-word by 128-bit single-port shape (``fakeram_256x128``) that
the plan first assumed for every retransmit bank and for the hold queue. We replace each instance of
it by two ``fakeram_256x64`` of equal depth, one for each half of the word, inside the wrapper
``afq_sram_bank``. Both halves take the same address, enable and write enable, so there is no bank
mux and the read latency stays one cycle. No cycle latency at the block's ports changes.

The list of shapes is built by ``scripts/sram_list.py`` from the installed platform, with the
withdrawn shape removed, and the mapping table below is written by the same script. The script
chooses, for each withdrawn instance, the listed shape of equal depth that needs the fewest macros
with no unused bits, a registered read and a usable simulation model. ``make sram-list`` rebuilds
the table.

.. include:: generated/sram_list.rst

The table accounts for all twelve withdrawn instances: two in each partition's retransmit buffer
(eight in the four partitions) and four in the hold queue. In all the design holds 24 macros: four
in each partition and eight in the hold queue.

Macro use
---------

- A retransmit bank is written when a flit is first sent and read only during a replay. Replay
  stalls new traffic, so one port is enough.
- A hold-queue bank holds slots whose number has its low two bits equal to the bank number. A read
  wins a bank over an enqueue write, and the write waits in a register.
- The kit's simulation model of ``fakeram_256x64`` ORs each write into the stored word. The project
  keeps its own model (``tb/models/fakeram_256x64.sv``), which writes the word, and names it as the
  macro's model in sign-off.
- The macro has one typical Liberty view, so its timing takes the 10% derate, and figures that rest
  on it are estimates.
- Every pin of the macro is on its left edge on M4. Macros are placed so that this edge faces the
  logic.

Checks
------

``scripts/check_withdrawn.py`` fails on any instance of the withdrawn shape in a netlist. It runs on
every synthesized and placed netlist, and ``tests/cases/withdrawn_instance.v`` shows it failing.
