Runs
====

Each row is a run that decided something. Slack is in ps, at the slow corner
for setup and at the worse of the slow and fast corners for hold, over the
four modes. Area is the standard-cell area without fillers and taps. Figures
that pass through the register files rest on their typical-only view and are
estimates. The record of each run is in the file named in its row.

=============================  =================  ========  ======  =======  ========  =====  ==========  =====================
Run                            Stage reached      WNS       TNS     Hold     Overflow  DRC    Area (um2)  Record
=============================  =================  ========  ======  =======  ========  =====  ==========  =====================
Partition, first synthesis     synthesis          0 (est.)  0       n/a      n/a       n/a    3,668       synthesis.rst
Top, first synthesis           synthesis          -138 *    n/a     n/a      n/a       n/a    1,430       synthesis.rst
Partition, trial placement     detailed place     -4.1      -11.6   -11.6    n/a       n/a    3,997       placement.rst
Top, trial placement           detailed place     -427.2 †  -14533  2.2      n/a       n/a    n/a         placement.rst
Partition, routed              detailed route     16.6      0       -8.6     0         0      4,384       backend.rst
Partition, ECO                 ECO, GDS           16.1      0       9.7      0         0      4,406       backend.rst
Top, routed                    detailed route     31.8      0       -25.1    0         0      1,994       backend.rst
Top, ECO                       ECO, GDS           31.8      0       6.6      0         0      2,000       backend.rst
Partition, whole sign-off      sign-off           17.9      0       9.4      0         0      4,406       signoff.rst
Top, whole sign-off            sign-off           37.7      0       9.8      0         0      2,000       signoff.rst
Partition, denser grid         sign-off           21.7      0       9.9      0         0      4,397       signoff.rst
Partition, M6 every 2.7 um     sign-off           22.4      0       9.9      0         0      4,395       signoff.rst
Top, port margin, M8/M9 2 um   sign-off           29.8      0       12.1     0         0      2,119       signoff.rst
Partition, final grid          sign-off           17.9      0       9.8      0         0      4,383       signoff.rst
Top, final with port ECO       sign-off           7.3       0       10.2     0         0      2,122       signoff.rst
Array, flat timing             flat STA           3.3       0       4.7      n/a       n/a    n/a         flat_timing.rst
Both levels, frozen outline    floorplan          n/a       n/a     n/a      n/a       n/a    n/a         outline.rst
Hand-off views, read-back      hand-off           17.8 §    0       9.8      n/a       n/a    n/a         handoff.rst
Both levels, mutant tests      RTL bench          n/a       n/a     n/a      n/a       n/a    n/a         mutants.rst
Both levels, receive-bus fix   sign-off           30.2 ‡    0       9.8      0         0      2,161       closure.rst
Release candidate, clean       sign-off, release  30.2 ‡    0       9.8      0         0      2,161       release.rst
Release 1.0, clean clone       sign-off, release  30.2 ‡    0       9.8      0         0      2,161       release.rst
Partition, ECO of release 1.1  ECO, sign-off      17.8      0       9.8      0         0      4,409       eco1.rst
Top, ECO partition views       sign-off           30.2      0       13.5     0         0      2,161       eco1.rst
Release 1.1 trial, 7d81e4b     release, ECO only  30.2      0       9.8      0         0      2,161       eco1.rst
Release 1.1, clean clone       sign-off, release  30.2 ‡    0       9.8      0         0      2,161       eco1.rst
Partition 1.2, ICGx1 gates     ECO, unrepaired    14.1      0       -68.5    n/a       n/a    n/a         r12.rst
Partition 1.2, gate as buffer  ECO, unrepaired    7.2       0       4.4      n/a       n/a    n/a         r12.rst
Partition 1.2, RVT ICGx8DC     ECO, unrepaired    14.1      0       4.9      n/a       n/a    n/a         r12.rst
Partition 1.2, SLVT ICGx8DC    ECO, sign-off      17.8      0       8.8      0         0      4,416       r12.rst
Top, 1.2 partition views       sign-off           30.3      0       13.5     0         0      2,161       r12.rst
Array 1.2, flat timing         flat STA           14.1      0       9.8      n/a       n/a    n/a         r12.rst
Release build, 1408769         stopped, 4 of 6    30.2 ‡    0       9.8      0         0      2,161       r12_buildtime.rst
Release 1.2, clean clone       sign-off, release  30.3 ‡    0       8.8      0         0      2,161       r12_buildtime.rst
Partition 1.3, synthesis       synthesis          2 (est.)  n/a     n/a      n/a       n/a    5,058       t3.rst
Partition 1.3, placed          detailed place     -9.0      -22.5   13.7     n/a       n/a    n/a         t3.rst
Partition 1.3, routed          ECO, GDS           8.6       0       10.2     0         0      6,044       t3.rst
Top 1.3, placed                detailed place     -159.9    -7938   28.1     n/a       n/a    n/a         t3.rst
Top 1.3, derived spine         ECO, GDS           21.8      0       -9.3     0         6      n/a         t3.rst
Top 1.3, straps in phase       ECO, GDS           -1.7      -12.3   18.9     0         0      2,461       t3.rst
Partition 1.3, whole sign-off  sign-off           15.2      0       9.9      0         0      6,044       t3.rst
Top 1.3, whole sign-off        sign-off           49.7      0       18.7     0         0      2,461       t3.rst
Array 1.3, flat timing         flat STA           10.3      0       10.2     n/a       n/a    n/a         t3_checks.rst
Array 1.2, gated regs timed    flat STA           14.1      0       10.2     n/a       n/a    n/a         t3_flat_timing.rst
Both levels 1.3, benches       RTL bench          n/a       n/a     n/a      n/a       n/a    n/a         t3_bench.rst
Partition 1.3, review tests    RTL bench          n/a       n/a     n/a      n/a       n/a    n/a         t3_review.rst
Both levels, clock gate check  RTL bench          n/a       n/a     n/a      n/a       n/a    n/a         t3_f2.rst
Derivative, fresh clone        sign-off           15.2      0       9.9      0         0      n/a         t3.rst
Release 1.4, partition         sign-off           15.9      0       9.7      0         0      4,435       r14.rst
Release 1.4, top, first pass   sign-off           15.2      0       18.5     0         0      2,170       r14.rst
Release 1.4, top, 6443d53      release            14.9      0       15.2     0         0      2,122       r14.rst
Derivative on 1.4, partition   sign-off           16.4      0       6.2      0         0      6,178       t3.rst
Derivative on 1.4, top         sign-off           28.6      0       15.0     0         0      2,307       t3.rst
Release 1.4, top, no buffers   sign-off, failed   21.8      0       13.0     0         0      2,095       r14.rst
Release 1.4, second partition  sign-off           24.1      0       9.9      0         0      4,444       r14.rst
Release 1.4, second top        release            34.1      0       3.3      0         0      2,191       r14.rst
Derivative, third partition    sign-off           17.0      0       10.4     0         0      6,262       t3.rst
Derivative, third top          sign-off           44.6      0       15.6     0         0      2,321       t3.rst
=============================  =================  ========  ======  =======  ========  =====  ==========  =====================

‡ The top's slack; the partition's is 17.8 ps, and flat timing gives 14.1 ps.
Hold is the worst of both levels.

§ Flat, on the hand-off netlist with the sign-off's SPEF of both levels; the
worst setup lies inside the partitions.

\* The synthesis estimate timed the TAP path at the core period, because it
does not follow the case analysis at the test clock multiplexers. The tool's
own timing report gives that path 19.7 ns of slack.

† The misses ended on scan inputs fed across clocks, which the functional
modes then timed at the nearest edges of unrelated clocks. The constraints now
bound those links like the other crossings (see signoff.rst).
