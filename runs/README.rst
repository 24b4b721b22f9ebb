.. ===========================================================================
.. README.rst                  Table of layout runs
.. ===========================================================================

#################
frydek-stm runs
#################

Each row is one run of the flow at full size. Slack is at the slow corner
with 5% derates and the specification's uncertainty. Area is the standard
cell area of the level (macros and slices excluded). A record of each run
that decided something is linked in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 12 8 8 8 8 8 10 14

   * - run
     - level
     - L
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial-l8
     - stm_slice
     - 8
     - placed
     - +0.455
     - 0
     - -0.68
     - -
     - -
     - -
     - trial_synthesis
   * - trial-l8
     - frydek_stm
     - 8
     - placed
     - +0.425
     - 0
     - -0.52
     - -
     - -
     - -
     - trial_synthesis
   * - place-l3
     - stm_slice
     - 3
     - placed
     - +0.488
     - 0
     - -
     - -
     - -
     - 1,468,071
     - trial_synthesis
   * - place-l3
     - frydek_stm
     - 3
     - placed
     - +0.482
     - 0
     - -
     - -
     - -
     - -
     - trial_synthesis
   * - full-1
     - stm_slice
     - 3
     - signed off (FAIL)
     - -0.234
     - -0.98
     - +0.072
     - 0
     - 0
     - 1,928,153
     - full_1
   * - full-1
     - frydek_stm
     - 3
     - signed off (FAIL)
     - -0.314
     - -1.41
     - +0.135
     - 0
     - 0
     - 12,801,946
     - full_1
   * - full-2a
     - stm_slice
     - 3
     - signed off (FAIL)
     - +0.571
     - 0
     - +0.130
     - 0
     - 0
     - -
     - full_2
   * - full-2a
     - frydek_stm
     - 3
     - signed off (stopped)
     - met
     - 0
     - met
     - 0
     - 0
     - -
     - full_2
   * - full-2
     - stm_slice
     - 3
     - signed off (FAIL)
     - +0.563
     - 0
     - +0.130
     - 663
     - 0
     - 1,642,673
     - full_2
   * - full-2
     - frydek_stm
     - 3
     - slack only
     - -0.147
     - -
     - +0.135
     - -
     - 0
     - -
     - full_2
   * - full-3a
     - frydek_stm
     - 3
     - ECO (stopped)
     - -0.653
     - -
     - +0.131
     - 1,237
     - 0
     - -
     - full_3
   * - full-3b
     - frydek_stm
     - 3
     - signed off (partial)
     - met
     - 0
     - met
     - 1,237
     - 0
     - -
     - full_3
   * - full-3c
     - frydek_stm
     - 3
     - signed off (partial)
     - -0.016
     - -0.016
     - +0.138
     - 1,237
     - 0
     - -
     - full_3
   * - full-3d
     - frydek_stm
     - 3
     - signed off
     - +0.197
     - 0
     - +0.138
     - 1,237
     - 0
     - -
     - full_3
   * - full-4a
     - stm_slice
     - 3
     - signed off (clocks failed)
     - +0.379
     - 0
     - +0.126
     - 1,134
     - 0
     - -
     - full_4
   * - full-4a
     - frydek_stm
     - 3
     - signed off (partial)
     - +0.215
     - 0
     - +0.131
     - 426
     - 0
     - -
     - full_4
   * - full-4e
     - frydek_stm
     - 3
     - signed off (partial)
     - +0.098
     - 0
     - +0.122
     - 500
     - 0
     - -
     - full_4
   * - full-4d
     - stm_slice
     - 3
     - ECO
     - +0.184
     - 0
     - +0.117
     - 1,134
     - 0
     - -
     - full_4
   * - full-5f
     - stm_slice
     - 3
     - ECO
     - +0.115
     - 0
     - +0.092
     - 1,119
     - 0
     - -
     - full_5
   * - full-5g
     - stm_slice
     - 3
     - signed off
     - +0.459
     - 0
     - +0.128
     - 694
     - 0
     - 1,648,890
     - full_5
   * - full-5g
     - frydek_stm
     - 3
     - signed off (failed)
     - +0.200
     - 0
     - +0.134
     - 723
     - 0
     - -
     - full_5
   * - full-5h
     - frydek_stm
     - 3
     - signed off (partial)
     - +0.023
     - 0
     - +0.121
     - 672
     - 0
     - -
     - full_5
   * - release-1
     - stm_slice
     - 3
     - signed off
     - +0.459
     - 0
     - +0.128
     - 694
     - 0
     - 1,648,890
     - release
   * - release-1
     - frydek_stm
     - 3
     - signed off (failed)
     - +0.023
     - 0
     - +0.121
     - 672
     - 0
     - 1,434,030
     - release
   * - release-2
     - stm_slice
     - 3
     - signed off
     - +0.459
     - 0
     - +0.128
     - 694
     - 0
     - 1,648,890
     - release
   * - release-2
     - frydek_stm
     - 3
     - signed off
     - +0.023
     - 0
     - +0.121
     - 672
     - 0
     - 1,434,030
     - release
   * - full-6
     - stm_slice
     - 3
     - ECO (rebuild)
     - +0.406
     - 0
     - +0.131
     - 694
     - 0
     - -
     - full_6
   * - full-6
     - frydek_stm
     - 3
     - ECO (rebuild)
     - -0.115
     - -0.115
     - +0.127
     - 672
     - 0
     - -
     - full_6
   * - release-3
     - stm_slice
     - 3
     - signed off
     - +0.459
     - 0
     - +0.128
     - 694
     - 0
     - 1,648,890
     - release, full_6
   * - release-3
     - frydek_stm
     - 3
     - signed off
     - +0.026
     - 0
     - +0.120
     - 672
     - 0
     - 1,434,800
     - release, full_6
   * - release-3b
     - frydek_stm
     - 3
     - signed off
     - +0.152
     - 0
     - +0.126
     - 672
     - 0
     - 1,435,800
     - release, full_6
   * - release-4
     - stm_slice
     - 3
     - signed off
     - +0.459
     - 0
     - +0.128
     - 694
     - 0
     - 1,648,890
     - release, full_7
   * - release-4
     - frydek_stm
     - 3
     - failed electrical
     - +0.209
     - 0
     - +0.119
     - 467
     - 0
     - 1,456,800
     - release, full_7
   * - release-4b
     - frydek_stm
     - 3
     - signed off
     - +0.321
     - 0
     - +0.117
     - 1,946
     - 0
     - 1,444,860
     - release, full_7
   * - full-8
     - frydek_stm
     - 3
     - ECO (clock trim trial)
     - +0.249
     - 0
     - +0.124
     - 1,946
     - 0
     - -
     - full_8
   * - release-5
     - stm_slice
     - 3
     - signed off
     - +0.459
     - 0
     - +0.128
     - 694
     - 0
     - 1,648,890
     - release, full_8
   * - release-5
     - frydek_stm
     - 3
     - signed off
     - +0.339
     - 0
     - +0.118
     - 1,946
     - 0
     - 1,448,710
     - release, full_8
   * - release-6
     - stm_slice
     - 3
     - signed off
     - +0.459
     - 0
     - +0.128
     - 694
     - 0
     - 1,648,894
     - release, full_9
   * - release-6
     - frydek_stm
     - 3
     - signed off
     - +0.339
     - 0
     - +0.118
     - 1,946
     - 0
     - 1,448,709
     - release, full_9

Hold is before the clock tree and is repaired after it, except in the
signed-off rows of runs full-1 to full-5 and the release runs, whose slack is sign-off's (func
mode; hold at the fast corner; the full-2 top's hold and the full-3a row
are the flow's). Their area is the standard cell area with filler cells.
Overflow is the global router's last count of tracks over capacity (the
full-2 rows gave 0 before, from the router's markers; the full-2 top's
count is lost); detailed routing ended without markers in every routed
run. DRC is the router's. A dash marks a figure that the run did not
produce.
