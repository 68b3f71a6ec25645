Partition runs p6 and p7: BIST compare at the response register, first detailed route
=====================================================================================

Run p6 (commit 4df04a2) is the first on the RTL whose BIST read compare stands at the response
register instead of in the channels, with a copy of the select bits in each way pair. Each step below
ran at full size to global route with repair.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - WNS slow (ps)
     - Hold fast (ps)
     - Overflow (tracks)
   * - r3
     - compare still in the channels (run p5)
     - -155.9
     - -29.2
     - 1,733
   * - r4
     - compare at the response register, one shared select register
     - -220.2
     - +10.4
     - 4,500
   * - r5
     - a select copy in each way pair
     - -245.3
     - +5.5
     - 476
   * - r12
     - hold repair before setup, incremental re-route
     - -76.7
     - +9.8
     - 3,295
   * - p6
     - select copies on register leaves, a second setup repair
     - -69.4
     - +7.2
     - 654

The select copies cut overflow from 4,500 to 476 tracks, since one register no longer drives 512
gates across the partition. Clocking the select copies from their pair's macro clock buffer removed
about 80 ps of skew to the response register but tripled the overflow, and was dropped.

Run p7 (commit 134436a) moved the row-0 gather copies and the high half of the response register into
the band, moved new hold buffers to the channel ends and ended the scan chains at the spine pins.
Global route then reached 17 overflow tracks, at -144.1 ps. Detailed routing on that state (run 12 of
the series, with overflow allowed for the trial) stopped after five rounds with 8,059 violations::

  end-of-line keep-out 3,036   short 2,268   end-of-line spacing 1,256
  cut spacing 791              metal spacing 552
  row 1: 3,605   band: 3,168   row 0: 791   north strip: 296   south strip: 192

Most sit in the channels of pairs 1 and 2 of the row along the spine. The router's own warning
counted 13,847 tracks over 115% although the overflow count was 17, so the overflow figure alone
understates the problem. The final re-route after repair also adds detours that the repair never
timed (about -86 ps at the end of repair became -193 ps).

Open: the partition does not route. The next runs should be judged by the router's over-115% figure
and a detailed-route sample, and the high response half needs a place that does not crowd the mouths
of the spine row's channels.
