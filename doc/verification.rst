==========================
CPR slice verification
==========================

The top-level testbench ``tb/cpr_tb.sv`` plays stimulus files and compares
every output of ``cpr`` in every cycle with the outputs that the reference
model predicts for the same stimulus. The model (``model/cpr_model.py``)
simulates both clock domains register by register at fixed edge times, so the
synchronisers, the commit handshake and the status mirror are predicted
exactly. The scenarios are written in ``tests/gen_cases.py``, which runs the
model and writes the files under ``tests/cases/``.

Edge times
==========

The testbench and the model use the same fixed edge times, in picoseconds.

.. list-table::
   :header-rows: 1

   * - clock
     - rising edge ``k``
     - inputs of line ``k`` applied
     - outputs of line ``k`` checked
   * - ``clk``
     - ``935*k + 935``
     - 700 ps before the edge
     - 500 ps after the edge
   * - ``ring_clk``
     - ``4000*k + 2003``
     - 2000 ps before the edge
     - 1000 ps after the edge

The two clocks never have an edge at the same time, and their phase drifts
over every alignment in the course of a test.

Case files
==========

Each test ``NAME`` has two files of hexadecimal words, one word a line, read
with ``$readmemh``. Line ``k`` of ``NAME.clk.hex`` belongs to ``clk`` edge
``k`` and line ``k`` of ``NAME.ring.hex`` to ``ring_clk`` edge ``k``. The
inputs of a line are sampled by that edge, and its expected outputs are the
port values after that edge.

.. list-table:: ``NAME.clk.hex`` word, most significant field first
   :header-rows: 1

   * - field
     - bits
   * - present (1 on every line of the file)
     - 1
   * - ``rst_n``
     - 1
   * - ``eq_valid``
     - 1
   * - ``eq_frame``
     - 1
   * - ``eq_data``
     - ``40*LANES``
   * - check (compare the outputs of this line)
     - 1
   * - expected ``dm_valid``
     - 1
   * - expected ``dm_frame``
     - 1
   * - expected ``dm_data``
     - ``40*LANES``

.. list-table:: ``NAME.ring.hex`` word, most significant field first
   :header-rows: 1

   * - field
     - bits
   * - present
     - 1
   * - ``ring_rst_n``
     - 1
   * - ``ring_in_valid``
     - 1
   * - ``ring_in_sop``
     - 1
   * - ``ring_in_data``
     - 8
   * - check
     - 1
   * - expected ``ring_out_valid``
     - 1
   * - expected ``ring_out_sop``
     - 1
   * - expected ``ring_out_data``
     - 8

The check bit is clear only where the model cannot know an output, which is
before the first reset of its domain has acted. A test ends after the last
line of its ``clk`` file. ``scan_mode``, ``scan_en`` and ``scan_in`` are held
at 0.
