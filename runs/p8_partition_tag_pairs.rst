Partition run p8: tag pairs off the channel mouths
==================================================

Commit 44d8b2c. The baseline of this series, on the flow of run p7, reached global route at -319.6 ps with
59 overflow tracks and 24,250 tracks over 115%. The tag macros stood at the mouths of channels 1 and
2 of the row along the spine, so the lookup logic crowded them, and repair had turned the 256 fill
input bits into buffer trees that crossed that row's channels and the band several times.

The tag pairs now stand between the channel mouths, each fill input bit is fenced under its own pin
with its input buffer and test data gate, and the spine row's write data gets one buffer a bit beside
the macro pins. Moving the tag pairs alone gave -132.8 ps with no overflow and 20,049 tracks over
115%; with the fill input fences, -173.6 ps and 17,189 tracks over 115%.

Detailed routing on this state left 140 router violations after its ten rounds (against 8,059 in run
p7), in 7.5 minutes. Extraction then stopped on 54 shorts, so the route stage did not finish and no
GDS or timing views were written from it. Open: more router rounds or an ECO on the routed database,
and setup at global route.
