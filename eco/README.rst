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

The RTL and testbench patches will be added here later.

Every patch names its files from the repository root and applies with
``patch -p1`` to a copy of the released files under ``build/``. The make rules that make the copy and
apply the patches are still to be written. Until then the model patch is
applied and checked by hand from the repository root. Because ``build`` is a
link, ``patch`` is given the copy with ``-d`` rather than run inside it with
a relative path back to the patch:

.. code-block:: sh

   rm -rf build/eco && mkdir -p build/eco
   cp -r model build/eco/
   patch -p1 -d build/eco < eco/model.patch
   python3 build/eco/model/hist_model.py --selftest

With the patch, ``gen_cases.py`` ends every settings file with the ENABLE
word, 00ff for all the existing cases. Regenerated, their settings files
change in the header line and that last line only, and their beats, records
and counters come out unchanged. The released testbench reads the settings
file into a 64-word array and does not read that word.
