Channel enable ECO
==================

The channel enable takes a failed lidar channel out of service at the
collector without a new hardened channel. It goes into the released top as
an ECO, so the frozen files are never edited. Each change is kept here as a
patch instead. The behaviour is specified in the interface specification
("Zander-HIST interface", section "Channel enable"), and the cells, targets
and scan chains are derived in the plan ("Zander-HIST plan", section
"Channel enable ECO").

.. list-table::
   :header-rows: 1

   * - Patch
     - Applies to
     - Contents
   * - ``model.patch``
     - ``model/hist_model.py``, ``model/gen_cases.py``
     - The enable in the reference model with its self-test cases, the
       ENABLE word at the end of each case's settings file, and the
       ``enable`` case
   * - ``rtl.patch``
     - ``rtl/hist_ahb_regs.v``, ``rtl/hist_collector.v``,
       ``rtl/zander_hist.v``
     - ENABLE with its staging and applied registers, the new ID, the active
       enable and take gate of each collector stage, and their connections

The testbench patch will be added here later.

Every patch names its files from the repository root and applies with
``patch -p1`` to a copy of the released files under ``build/``.
``make eco-copy`` (``mk/eco.mk``) copies the released sources to
``build/eco``, applies ``model.patch``, ``rtl.patch`` and ``tb.patch`` when
it is present, and fails if any hunk needs fuzz or does not apply. It then
runs the model's self-test, writes the cases into ``build/eco/tests/cases``
and writes ``build/eco/designs/zander_hist-eco1.json``, the design file of
the ECO's sign-off configuration, whose RTL, bench and model are those of
the copy. The copy is made again whenever the hash of the sources or the
patches changes. Because ``build`` is a link, ``patch`` is given the copy
with ``-d`` rather than run inside it with a relative path back to the
patch.

With the patch, ``gen_cases.py`` ends every settings file with the ENABLE
word, 00ff for all the existing cases. Regenerated, their settings files
change in the header line and that last line only, and their beats, records
and counters come out unchanged. The released testbench reads the settings
file into a 64-word array and does not read that word.
