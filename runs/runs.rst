Runs
====

Each row is one run that decided something. Slack is in ps at SS for setup and at FF for hold, with OCV
derates and uncertainty, and ideal clocks before the clock tree. Overflow is that of a trial global route.
Area is the standard-cell area. Figures that rest on the SRAM models are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 11 8 8 8 13 6 12

   * - run
     - commit
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells, area
   * - ``pair-synth-1``
     - ``ccc8237``
     - ``ibuf_pair``
     - synthesis
     - -584
     - -151,446
     -
     -
     -
     - 31,279, 4,335 um2
   * - ``top-synth-1``
     - ``ccc8237``
     - ``sorgue_ibuf``
     - synthesis
     - +45
     - 0
     -
     -
     -
     - 17,107, 2,834 um2
   * - ``pair-place-1``
     - ``0304a4a``
     - ``ibuf_pair``
     - placement
     - +73
     - 0
     - +6.1
     - not run
     -
     - 42,193, 56.2%
   * - ``pair-place-2``
     - ``ccc8237``
     - ``ibuf_pair``
     - placement
     - +47
     - 0
     - +5.7
     - 19% of the die, peak 151%
     -
     - 41,942, 54.1%

Records
-------

.. toctree::
   :maxdepth: 1

   pair_place_2
   mutants_1
