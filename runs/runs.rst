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
   * - ``pair-place-A``
     - ``3f5f78e``
     - ``ibuf_pair``
     - placement
     - +51
     - 0
     - +7.0
     - 7% of the die, peak 135%
     - 
     - 42,102, 19,703 um2
   * - ``pair-place-F``
     - ``3f5f78e``
     - ``ibuf_pair``
     - placement
     - +52
     - 0
     - +7.0
     - 54 edges, 60 tracks
     - 
     - 41,929, 19,748 um2
   * - ``pair-route-1``
     - ``47da1d3``
     - ``ibuf_pair``
     - detailed route
     - +55
     - 0
     - +10.0
     - 0 real, 145 derated
     - 303, then 0
     - 
   * - ``pair-signoff-1``
     - ``47da1d3``
     - ``ibuf_pair``
     - sign-off
     - +62
     - 0
     - +9.3
     - 
     - 0
     - fails grid, electrical, power, IR
   * - ``pair-route-m``
     - ``6d3c823``
     - ``ibuf_pair``
     - final
     - +69
     - 0
     - +11.3
     - 0 real
     - 0
     - IR 1.84% at link RAM 0
   * - ``pair-route-o``
     - ``a4debcc``
     - ``ibuf_pair``
     - final
     - +53
     - 0
     - +11
     - 0 real, 490 derated
     - 0
     - 46,760, 20,120 um2
   * - ``top-place``
     - ``4aabe44``
     - ``sorgue_ibuf``
     - placement
     - -26.4
     - -114
     - +16.4
     - 
     - 
     - 58,938 cells
   * - ``top-cts-1``
     - ``86c4932``
     - ``sorgue_ibuf``
     - clock tree
     - -136
     - -33,149
     - +3.1
     - 
     - 
     - 63,087 cells
   * - ``top-route-1``
     - ``b3ff80d``
     - ``sorgue_ibuf``
     - detailed route
     - 
     - 
     - 
     - 
     - 682,397
     - stopped
   * - ``pair-signoff-2``
     - ``637ba2b``
     - ``ibuf_pair``
     - sign-off
     - +62
     - 0
     - +10.9
     - 
     - 0
     - 46,771, IR 0.66%
   * - ``pair-eco-1``
     - ``1e85323``
     - ``ibuf_pair``
     - post-route ECO
     - +62
     - 0
     - +10.9
     - 
     - 0
     - 1 cell added
   * - ``pair-signoff-3``
     - ``c1870e8``
     - ``ibuf_pair``
     - sign-off, sources changing
     - +79
     - 0
     - 
     - 
     - 0
     - one pin at 165 ps slew
   * - ``pair-signoff-4``
     - ``3c3a7b7``
     - ``ibuf_pair``
     - sign-off
     - +79
     - 0
     - +8.9
     - 
     - 0
     - 46,823, IR 0.66%, open: mutants 23 of 30
   * - ``pair-signoff-6``
     - ``8dfe127``
     - ``ibuf_pair``
     - sign-off
     - +45.7
     - 0
     - +11.1
     - 
     - 0
     - 47,727, IR 0.64%, mutants 26 of 30
   * - ``pair-signoff-7``
     - ``e949426``
     - ``ibuf_pair``
     - sign-off, SIGNOFF PASS
     - +45.7
     - 0
     - +11.1
     - 
     - 0
     - 47,727, IR 0.64%, mutants 26 of 30
   * - ``top-cts-2``
     - ``c47677a``
     - ``sorgue_ibuf``
     - clock tree
     - -18.8
     - -377
     - +2.6
     - 33% of the die, peak 664%
     -
     - 65,655 cells
   * - ``top-place-3``
     - ``784adf6``
     - ``sorgue_ibuf``
     - placement
     - +101.5
     - 0
     - +8.0
     - 27% of the die, peak 558%
     -
     - 47,862 cells
   * - ``top-route-3``
     - ``8d7eb12``
     - ``sorgue_ibuf``
     - final
     - +2.8
     - 0
     - +2.0
     - 1 gcell edge
     - 0
     - 39,538 cells, 5,518 um2
   * - ``top-signoff-1``
     - ``8d7eb12``
     - ``sorgue_ibuf``
     - sign-off
     - -13.7
     - -47
     - -2.7
     -
     - 0, 16,756 against the abstract
     - FAIL: slew at 4,029 pins, IR 4.34%, skew 109 ps
   * - ``top-signoff-2p``
     - ``6d4f41e``
     - ``sorgue_ibuf``
     - sign-off, four checks
     -
     -
     -
     -
     - 0
     - structure, crossings, macros, routing pass
   * - ``top-signoff-3p``
     - ``c4d485d``
     - ``sorgue_ibuf``
     - sign-off, five checks, new partition views
     - -9.9
     - -33
     - -6.6
     -
     -
     - every endpoint constrained; crossings pass in ``top-signoff-4p``
   * - ``top-clock-1``
     - ``7f3948a``, BUFx2 delay cells
     - ``sorgue_ibuf``
     - final, own checks
     - -62.7
     - -215
     - +3.2
     -
     - 0
     - 27,553 cells, hold cells 0.60%, flat skew 48.1 ps
   * - ``top-timing-1``
     - ``7f3948a``, BUFx2 delay cells
     - ``sorgue_ibuf``
     - sign-off, timing
     - -62.9
     - -213
     - +3.1
     -
     -
     - port skew 15.3 ps, clock skew 33.0 ps
   * - ``top-clock-2``
     - ``7f3948a``
     - ``sorgue_ibuf``
     - final
     - -66.7
     - -259
     - +3.4
     -
     - 0
     - 27,565 cells, hold cells 0.61%, flat skew 52.2 ps
   * - ``top-timing-2``
     - ``7f3948a``
     - ``sorgue_ibuf``
     - sign-off, timing
     - -66.7
     - -258
     - +3.3
     -
     -
     - port skew 15.3 ps, clock skew 33.0 ps
   * - ``top-ir-1``
     - ``f723224``
     - ``sorgue_ibuf``
     - own IR check
     -
     -
     -
     -
     -
     - layout of ``top-signoff-1``: 2.32%, 0.26% and 1.27% with the grid of ``d7f0109`` drawn over it
   * - ``top-ir-2``
     - ``58b6887``
     - ``sorgue_ibuf``
     - final, sign-off IR
     -
     -
     -
     -
     - 0 (router)
     - IR 1.78% VDD, 2.37% VSS at the partitions' middle nodes; own IR 1.00%
   * - ``segment-trial-1``
     -
     - trial
     - 110 um M7 segment
     -
     -
     -
     -
     - 0
     - slew 40 to 74 ps at SS, 0.09 to 0.16 fF/um
   * - ``pair-signoff-8``
     - ``4b3b5da``
     - ``ibuf_pair``
     - sign-off, stopped
     -
     -
     -
     -
     - 0
     - FAIL: slew at 15 pins, up to 314.8 ps
   * - ``pair-signoff-9``
     - ``8eedd08``
     - ``ibuf_pair``
     - sign-off
     - +10.5
     - 0
     - +9.3
     -
     - 0
     - PASS, 28 checks; 49,400 cells, 7,368 um2
   * - ``top-signoff-3p``
     - ``a313165``
     - ``sorgue_ibuf``
     - sign-off, timing
     - met
     - 0
     - -6.2
     - 4 gcell edges
     - 1
     - crossings 0 over 160 ps, 1,717 over 120 ps
   * - ``top-signoff-6p``
     - ``e0faf58``
     - ``sorgue_ibuf``
     - sign-off, timing
     - +85.6
     - 0
     - +15.5
     - 3 gcell edges
     - 0
     - crossings 6 over 160 ps, 2,194 over 120 ps
   * - ``pair-b0-eco-1``
     - ``c3cadc6``
     - ``ibuf_pair``
     - B0 ECO
     - +36.6
     - 0
     - +6.3
     -
     - 0
     - 24 resized, 67 added, 0.19% moved
   * - ``pair-b0-signoff-1``
     - ``d58c2d1``
     - ``ibuf_pair``
     - B0 sign-off
     - +45.7
     - 0
     - +6.1
     -
     - 0
     - FAIL: record only, no row yet
   * - ``pair-b0-signoff-2``
     - ``22e192f``
     - ``ibuf_pair``
     - B0 sign-off, SIGNOFF PASS
     - +45.7
     - 0
     - +6.1
     -
     - 0
     - 47,794, worst slew 104.7 ps
   * - ``release-1``
     - ``d39995f``
     - both
     - make signoff, stopped after the top layout
     -
     -
     -
     -
     -
     - B0 partition LEF and top port faults found
   * - ``slew-trial-1``
     - ``e738ad9``
     - ``sorgue_ibuf``
     - slew stage on the hold stage of release-1
     -
     -
     -
     -
     - 0 (router)
     - 2,508 pins over 144 ps before; none but 13 scan output wires and one repeater over 160 ps after
   * - ``release-2``
     - ``87ec494``
     - ``ibuf_pair``
     - make signoff, sign-off --record, SIGNOFF PASS
     - +10.5
     - 0
     - +9.3
     -
     - 0
     - 49,400, 7,368 um2
   * - ``release-2``
     - ``87ec494``
     - ``ibuf_pair``
     - sign-off --release, SIGNOFF PASS
     - +10.5
     - 0
     - +9.3
     -
     - 0
     - 29 checks
   * - ``release-2``
     - ``87ec494``
     - ``sorgue_ibuf``
     - final, sign-off --record stopped
     - +20.7
     - 0
     - +3.0
     -
     -
     - 24,719; slew, IR open; DRC not finished
   * - ``release-2``
     - 87ec494, B0 at 4ff3922
     - ``ibuf_pair``
     - B0 sign-off, SIGNOFF PASS
     - +10.5
     - 0
     - +4.3
     -
     - 0
     - 49,433, 0.09% moved
   * - ``release-2``
     - 87ec494, B0 ECO at 3e6a025
     - ``sorgue_ibuf``
     - B0 ECO
     - +40.2
     -
     - -8.9
     -
     -
     - 355 pins over 120 ps, 0.71% moved

   * - ``flat-hold-3``
     - ``ef426fc`` on the layouts of ``release-2``
     - both
     - flat timing, top's budget reference
     - +14.3
     -
     - +3.1
     -
     -
     - B0: hold -1.7 ps, 136 endpoints

   * - ``b0-top-3``
     - 4ff3922, views of f20fb68
     - ``sorgue_ibuf``
     - B0 ECO and sign-off without DRC
     - +17.4
     -
     - +3.0
     -
     -
     - 2,744 pins over 120 ps; constrained passes
   * - ``scan-out-3``
     - ``a40204b``
     - ``sorgue_ibuf``
     - final, the flow's reports
     - +25.7
     -
     - +1.7
     -
     - 0
     - 24,504; scan output wires at most 112.2 ps
   * - ``top-signoff-8``
     - ``80836d9``
     - ``sorgue_ibuf``
     - sign-off of ``scan-out-3``
     - +25.6
     - 0
     - +2.7
     -
     - 0
     - 24,785; slew and IR open, no record

   * - ``b0-top-4``
     - ``ba7185c``
     - ``sorgue_ibuf``
     - B0 ECO of ``scan-out-3``, sign-off without DRC
     - +29.4
     -
     - +3.3
     -
     -
     - 193 moved (0.78%); 2,779 pins over
   * - ``release-3``
     - ``c0ff704``
     - ``ibuf_pair``
     - make signoff, sign-off --record and --release, SIGNOFF PASS
     - +10.5
     - 0
     - +9.3
     - 
     - 0
     - 49,400, 7,368 um2; 28 and 29 checks
   * - ``release-3``
     - ``c0ff704``
     - ``ibuf_pair``
     - B0 sign-off --record, SIGNOFF PASS
     - +10.5
     - 0
     - +4.3
     - 
     - 0
     - 45 moved (0.09%)
   * - ``release-3``
     - ``c0ff704``
     - ``sorgue_ibuf``
     - make signoff, sign-off --record, SIGNOFF OPEN
     - +25.6
     - 0
     - +2.7
     - 
     - 0
     - 24,785; slew and IR open
   * - ``release-3``
     - ``c0ff704``
     - ``sorgue_ibuf``
     - B0 sign-off --record, SIGNOFF FAIL
     - +29.4
     - 0
     - +3.3
     - 
     - 0
     - 193 moved (0.78%); IR without a pending row, slew open
   * - ``release-3``
     - ``c0ff704``
     - ``sorgue_ibuf``
     - sign-off --release, SIGNOFF FAIL
     - +25.6
     - 0
     - +2.7
     -
     - 0
     - 28 checks pass; failed: electrical, ir
   * - ``b0-ports-1``
     - ``86e2b49``
     - ``sorgue_ibuf``
     - B0 ECO of the top of ``release-3``, ports buffered
     - +46.9
     -
     - -11.9
     -
     - 0 (router)
     - 545 moved (2.20%); 157 pins over 120 ps at the flow's count
   * - ``b0-ports-signoff-1``
     - ``86e2b49``
     - ``sorgue_ibuf``
     - B0 sign-off of ``b0-ports-1``: parasitics, slack, electrical, frozen
     - +29.4
     - 0
     - +3.2
     -
     -
     - 2,539 pins over at SS, 46 of them not crossings
   * - ``slew-b0-1``
     - ``175a180``
     - ``sorgue_ibuf``
     - top layout, slew to 108 ps, ports judged at the port, trunk repeated
     - +16.8
     -
     - +3.0
     -
     - 0 (router)
     - 24,673 at the slew stage; 1 pin off the crossings over 120 ps at the flow's count
   * - ``slew-b0-signoff-1``
     - ``175a180``
     - ``sorgue_ibuf``
     - sign-off of ``slew-b0-1``: parasitics, slack, electrical
     - +18.1
     - 0
     - +3.2
     -
     -
     - 1,871 pins over at SS, all crossing pins
   * - ``release-4``
     - ``175a180``
     - ``ibuf_pair``
     - sign-off --record, SIGNOFF PASS
     - +10.5
     - 0
     - +9.3
     -
     - 0
     - 49,400, as in ``release-3``
   * - ``release-4``
     - ``175a180``
     - ``ibuf_pair``
     - B0 sign-off --record, SIGNOFF PASS
     - +10.5
     - 0
     - +4.3
     -
     - 0
     - 45 moved (0.09%)
   * - ``release-4``
     - ``175a180``
     - ``sorgue_ibuf``
     - sign-off --record, SIGNOFF OPEN
     - +18.1
     - 0
     - +3.2
     -
     - 0
     - 24,954; 1,871 crossing pins over 120 ps, IR open
   * - ``release-4``
     - ``175a180``
     - ``sorgue_ibuf``
     - B0 sign-off --record, SIGNOFF OPEN
     - +15.0
     - 0
     - +2.4
     -
     - 0
     - 414 moved (1.66%); 2,334 pins over at SS, 1 off the crossings
   * - ``pin-inputs-4``
     - ``481c4ce``
     - both
     - trial: partition ingress buffers held at the pins, top to its slew stage
     - -11.7
     -
     - +3.8
     -
     - 0 (router)
     - no pin over 160 ps, worst crossing 145.3 ps at the flow's count; not for release
   * - ``release-6``
     - ``e99903b``
     - ``ibuf_pair``
     - sign-off --record, SIGNOFF FAIL (die goal)
     - +17.0
     - 0
     - +10.2
     -
     - 0
     - die 40,028 um2 over 39,300
   * - ``release-6``
     - ``e99903b``
     - ``sorgue_ibuf``
     - sign-off --record, SIGNOFF FAIL
     - -25.3
     -
     - +1.7
     -
     - 0
     - die 369,100 um2 over 368,500; 1,823 crossing pins over 120 ps; B0 top run killed for memory
   * - ``sb-recovery-old``
     - ``c24cb91`` bench, ``0e47aef`` RTL
     - both
     - bench run ``sb_recovery``, FAIL
     -
     -
     -
     -
     -
     - VLs 1 to 3 carry 2, 2 and 1 flits a port in 1,000 cycles after a bad sideband flit (``runs/recovery.rst``)
   * - ``sb-recovery-new``
     - ``c24cb91``
     - both
     - bench, 14 runs PASS
     -
     -
     -
     -
     -
     - 499 of 500 flits kept after the bad flit
   * - ``release-7``
     - ``c24cb91``
     - ``ibuf_pair``
     - sign-off --record, SIGNOFF PASS
     - +13.3
     - 0
     - +0.5
     -
     - 0
     - 50,333; die 39,275 um2
   * - ``release-7``
     - ``0493d4d``
     - ``ibuf_pair``
     - B0 sign-off --record, SIGNOFF PASS
     - +13.3
     - 0
     - +6.9
     -
     - 0
     - 18 moved (0.04%)
   * - ``release-7``
     - ``c24cb91``
     - ``sorgue_ibuf``
     - sign-off --record, SIGNOFF FAIL
     - -5.0
     - -5.0
     - +2.5
     -
     - 0
     - 25,585; 2,071 crossing pins over 120 ps; IR ``tool:`` rows
   * - ``release-7``
     - ``0493d4d``
     - ``sorgue_ibuf``
     - B0 sign-off --record, SIGNOFF FAIL
     - -8.4
     - -8.4
     - +3.5
     -
     - 0
     - 563 moved (2.20%); 2,585 pins over the B0 limits, 2 scan output buffers among them
   * - ``release-8``
     - ``3bb6ec8``
     - ``ibuf_pair``
     - sign-off --record, SIGNOFF PASS; B0 sign-off failed slew (136.6 ps); stopped
     -
     -
     -
     -
     - 0
     - grants' hold padding moved to the top; not kept
   * - ``release-8``
     - ``3bb6ec8``
     - ``sorgue_ibuf``
     - flow to GDS, stopped before sign-off
     - -10.4
     -
     - +3.2
     -
     -
     - 316 hold cells at the top; north-row ingress misses setup (flow's count)
   * - ``crossing-in-1``
     - (trial)
     - both
     - flow to GDS
     - -23.1
     -
     -
     -
     -
     - 120 ps at crossing inputs for repair, ingress buffers held; 1,416 pins over 120 ps (flow's count)
   * - ``crossing-in-2``
     - (trial)
     - both
     - flow to GDS
     - -13.3
     -
     -
     -
     -
     - grant buffers held too; 160 top hold cells
   * - ``crossing-in-3``
     - (trial)
     - both
     - flow to GDS
     - +12.7
     - 0
     - +0.2
     -
     -
     - clock lead of 25 ps; 419 top hold cells
   * - ``crossing-in-4``
     - ``12f5e91``
     - both
     - flow to GDS
     - +31.0
     - 0
     - +2.4
     -
     -
     - 25 ps of minimum outside delay; 2,124 top hold cells, 1,283 pins over 120 ps
   * - ``release-9``
     - ``12f5e91``
     - both
     - make signoff, stopped
     -
     -
     -
     -
     -
     - partition shift hold -2.4 ps, B0 output589/A 131.1 ps, top flow -7.9 ps on the divider gate
   * - ``crossing-in-5``
     - ``212e33b``
     - ``sorgue_ibuf``
     - flow to GDS
     - +20.8
     - 0
     - +2.0
     -
     - 0
     - phase register one level up; 1,371 pins over 120 ps
   * - ``b0-held-1``
     - ``46a287d``
     - ``ibuf_pair``
     - B0 ECO
     - +12.0
     - 0
     - +4.6
     -
     - 0
     - 15 moved (0.03%), no pin over 108 ps
   * - ``release-10``
     - ``46a287d``
     - ``ibuf_pair``
     - sign-off --record, SIGNOFF PASS
     - +14.4
     - 0
     - +9.2
     -
     - 0
     - 49,392; die 39,275 um2
   * - ``release-10``
     - ``46a287d``
     - ``ibuf_pair``
     - B0 sign-off --record, SIGNOFF PASS
     - +14.4
     - 0
     - +4.2
     -
     - 0
     - 15 moved (0.03%)
   * - ``release-10``
     - ``46a287d``
     - ``sorgue_ibuf``
     - sign-off --record, SIGNOFF FAIL
     - +20.7
     - 0
     - +1.9
     -
     - 1
     - 27,580; 1,364 crossing pins over 120 ps; IR ``tool:`` rows
   * - ``release-10``
     - ``1b7fe9c``
     - ``sorgue_ibuf``
     - B0 sign-off --record, SIGNOFF FAIL
     - +20.7
     - 0
     - +4.3
     -
     - 1
     - 1,486 moved (5.39%); 1,845 pins over the B0 limits, 4 off the crossings
   * - ``edge-cuts-0``
     - ``3727785``
     - ``sorgue_ibuf``
     - GDS, own-edge-cuts FAIL
     -
     -
     -
     -
     - 1
     - the layout of ``release-10``; one V5 pair of the two levels at 32.0 nm
   * - ``edge-cuts-1``
     - ``3dceb62``
     - ``sorgue_ibuf``
     - GDS
     -
     -
     - +1.6
     -
     - 2
     - partition routed clean, no partition cut within reach of a top cut; 2 top V6 jogs left
   * - ``edge-cuts-2``
     - ``96676a1``
     - ``sorgue_ibuf``
     - GDS, own-edge-cuts PASS
     - +38.0
     -
     - +1.5
     -
     - 0
     - flow's count at the top's last stage
   * - ``strip-drivers-1``
     - ``96676a1``
     - ``sorgue_ibuf``
     - GDS
     -
     -
     - -2.6
     -
     - 0
     - every strip driver beside its partition: 992 pins over 120 ps, a clock leaf at 238.9 ps
   * - ``strip-drivers-2``
     - ``96676a1``
     - ``sorgue_ibuf``
     - GDS
     -
     -
     -
     -
     - 0
     - ingress drivers in the south strip's top row: 1,050 pins, relay clock leaves at 206 and 299 ps
   * - ``strip-drivers-3``
     - ``f4441ec``
     - ``sorgue_ibuf``
     - GDS
     - +43.6
     -
     - +2.4
     -
     - 0
     - ingress drivers 3.24 um below the south row: 1,043 pins over 120 ps at the flow's count
   * - ``strip-drivers-4``
     - ``f4441ec``
     - ``sorgue_ibuf``
     - GDS
     - -6.9
     -
     - +2.4
     -
     - 0
     - ingress drivers 6.0 um below the south row: 1,161 pins
   * - ``sorgue-top-f4441ec``
     - ``f4441ec``
     - ``sorgue_ibuf``
     - sign-off --record, SIGNOFF OPEN
     - +44.3
     - 0
     - +2.2
     -
     - 0
     - 1,025 crossing pins over 120 ps, worst 145.0 ps; own IR 1.03%, 1.08%
   * - ``wide-crossings-0``
     - ``f4441ec`` and an edit
     - ``sorgue_ibuf``
     - slew stage
     - +42.7
     -
     - -8.0
     -
     - 0
     - every crossing net over its limit widened (1,035): worst pin 493.8 ps
   * - ``wide-crossings-1``
     - ``f4441ec`` and an edit
     - ``sorgue_ibuf``
     - slew stage
     - +43.6
     -
     - +2.4
     -
     - 0
     - 5 nets over 138 ps widened, 71 to 77 ps after; worst 136.9 ps, 1,035 pins
   * - ``wide-crossings-2``
     - ``f4441ec`` and an edit
     - ``sorgue_ibuf``
     - slew stage
     - +43.5
     -
     - +2.5
     -
     - 3
     - 76 nets over 130 ps widened: worst 159.2 ps, 906 pins
   * - ``strip-drivers-5``
     - ``f686790``
     - ``sorgue_ibuf``
     - GDS
     - +46.9
     -
     - +2.8
     -
     - 0
     - two driver depths, 8 nets widened: 1,057 pins, worst 139.8 ps; own IR 0.99%, 1.02%

Records
-------

.. toctree::
   :maxdepth: 1

   pair_place_2
   mutants_1
   mutants_2
   pair_route
   pair_signoff_2
   pair_signoff_4
   pair_signoff_6
   top_route
   views
   top_clock
   top_ir
   feedthrough
   b0_eco
   shared_procs
   release
   flat_hold
   scan_out
   top_slew
   pair_inputs
   crossing_inputs
   recovery
   edge_cuts
   strip_drivers
   wide_crossings
