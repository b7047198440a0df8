Run table
=========

Each run that decided something has a record in this folder. Route and
sign-off rows are on extracted parasitics, with hold at FF. Slack is at SS
(0.63 V, 100 C) with 5% OCV and the clock uncertainty, in ps, on ideal clocks
and placement wire estimates unless the stage says otherwise. The SRAM views
are typical only, so every slack here is an estimate.

======== ============ ============ ======== ======== ======== ========== ========= ==================
run      level        stage        WNS      TNS      hold     overflow   DRC       area (um2)
======== ============ ============ ======== ======== ======== ========== ========= ==================
size-1   slice        synthesis    n/a      n/a      n/a      n/a        n/a       see size record
place-1  slice        placement    -208.0   -37984   n/a      n/a        n/a       n/a
place-2  slice        placement    -22.5    -38.9    n/a      n/a        n/a       n/a
place-3  slice        placement    failed   failed   n/a      n/a        n/a       n/a
place-4  slice        placement    +21.6    0        n/a      n/a        n/a       n/a
place-5  slice        placement    +54.1    0        n/a      n/a        n/a       1,328.6 cells
place-6  slice        placement    +34.7    0        +9.3     0 (trial)  n/a       1,250.0 cells, 18,637 core
route-A  slice        route        +117.3   0        +8.2     0          8         1,434.0 cells
route-B  slice        route        +88.0    0        +6.4     0          0         1,442.7 cells
route-C  slice        final        +88.4    0        +7.3     0          0         1,406.7 cells
so-s1    slice        sign-off     +88.9    0        +7.2     0          75,315    18,640 core
so-s2    slice        sign-off     +84.7    0        +7.0     0          0         18,640 core, PASS
top-1    top          placement    +152.8   0        n/a      0 (trial)  n/a       314.0 own cells, 183,958 die
top-2    top          clock tree   n/a      n/a      n/a      n/a        n/a       skew 445 ps unbounded
top-3    top          route        n/a      n/a      n/a      0          7,309     obstructed slice pins
top-4    top          final        +71.8    0        +5.4     0          0         405.9 own cells, 183,774 die
top-5    top          final        +84.1    0        +6.3     0          0         IR 1.12%
eco-s1   slice        ECO round 1  +62.6    0        +7.0     n/a        0         0 changed, 1,000 ps
eco-t1   top          ECO round 1  +61.6    0        +5.7     n/a        0         0 changed, 1,000 ps
so-t1    top          sign-off     +84.1    0        +6.3     0          open      lvs, crossings fail
so-t2    top          lvs, drc     n/a      n/a      n/a      n/a        40,273    lvs pass, drc fail
top-6    top          final        n/a      n/a      +5.4     n/a        n/a       V6 cut pitch 80 nm
so-s3    slice        sign-off     +78.8    0        +9.7     0          0         18,640 core, PASS
so-t3    top          sign-off     +88.3    0        +10.0    0          0         IR 1.16%, PASS
so-es1   slice        sign-off     +58.8    0        +9.7     0          0         1,000 ps, PASS
so-et1   top          sign-off     +65.1    0        +10.0    0          0         1,000 ps, PASS
so-s4    slice        sign-off     +97.7    0        +9.2     0          0         no edge rows, PASS
so-es2   slice        sign-off     +77.7    0        +9.2     0          0         no edge rows, PASS
so-t4    top          sign-off     +85.1    0        +10.0    0          8         M5.S.2, withdrawn
so-t5    top          sign-off     stopped  stopped  stopped  0          n/a       2,716 router markers
so-t6    top          routing      n/a      n/a      n/a      n/a        n/a       458 markers, 1 short
so-s5    slice        sign-off     +97.7    0        +9.2     0          0         no edge rows, PASS
so-t7    top          sign-off     +92.8    0        +9.0     0          0         closed slice LEF, PASS
so-es3   slice        sign-off     +77.7    0        +9.2     0          0         1,000 ps, PASS
so-et3   top          sign-off     +69.6    0        +9.0     0          0         1,000 ps, PASS
drc-s2   top          drc, seed 2  n/a      n/a      n/a      n/a        0         375 windows, PASS
drc-s3   top          drc, seed 3  n/a      n/a      n/a      n/a        0         375 windows, PASS
drc-s4   slice        drc, seeds   n/a      n/a      n/a      n/a        0         seeds 2 to 5, PASS
so-s6    slice        sign-off     +97.7    0        +9.2     0          0         new limits, PASS
so-t8    top          sign-off     +92.8    0        +9.0     0          0         new limits, PASS
so-es4   slice        sign-off     +77.7    0        +9.2     0          0         1,000 ps, PASS
so-et4   top          sign-off     +69.6    0        +9.0     0          0         1,000 ps, PASS
rel-s6   slice        release      +97.7    0        +9.2     0          0         release bars, PASS
rel-t8   top          release      +92.8    0        +9.0     0          0         release bars, PASS
rel-es4  slice        release      +77.7    0        +9.2     0          0         release bars, PASS
rel-et4  top          release      +69.6    0        +9.0     0          0         release bars, PASS
r1.0     both         release 1.0  +69.6    0        +9.0     0          0         worst of four, PASS
gd-1     both         diagnosis    -33.7    -2,047   +6.0     0          n/a       870 ps, release 1.0 layouts, flat
gr-1     both         ECO rounds   -10.1    -141.9   +6.0     0          0         870 ps, flat, half-cycle write data
gr-2     both         ECO rounds   +3.1     0        +6.0     0          0         870 ps, flat, 81 and 4 cells changed
so-gs1   slice        sign-off     +10.7    0        +9.2     0          0         870 ps, PASS
so-gt1   top          sign-off     +2.6     0        +9.3     0          0         870 ps, PASS
rel-gs1  slice        release      +10.7    0        +9.2     0          0         release bars, PASS
rel-gt1  top          release      +2.6     0        +9.3     0          0         release bars, PASS
drc-gs   slice        drc, seeds   n/a      n/a      n/a      n/a        0         870 ps, seeds 2 to 5, PASS
drc-gt   top          drc, seeds   n/a      n/a      n/a      n/a        0         870 ps, seeds 2 and 3, PASS
r1.1     both         release 1.1  +2.6     0        +9.0     0          0         worst of six, PASS
pb-1     slice        patch        +52.5    0        +9.3     0          0         1,000 ps, 98 cells added
pg-1     slice        patch        -76.3    -459.4   +9.3     0          0         870 ps, 98 cells added
pg-1     slice        round 3      +3.0     0        +9.3     0          0         870 ps, 21 cells resized
tb-r11   slice        bench        n/a      n/a      n/a      n/a        n/a       new rule on 1.1 RTL, 10 cases fail
so-bs1   slice        sign-off     +97.7    0        +9.2     0          0         patched, 1,040 ps, PASS
so-bt1   top          sign-off     +92.8    0        +9.0     0          0         patched, 1,040 ps, PASS
so-bes1  slice        sign-off     +68.9    0        +9.2     0          0         patched, 1,000 ps, PASS
so-bet1  top          sign-off     +69.6    0        +9.0     0          0         patched, 1,000 ps, PASS
so-bgs1  slice        sign-off     +10.8    0        +9.2     0          0         patched, 870 ps, PASS
so-bgt1  top          sign-off     +2.6     0        +9.3     0          0         patched, 870 ps, PASS
rel-b    both         release      +2.6     0        +9.0     0          0         patched bars, six PASS
r1.2     both         release 1.2  +2.6     0        +9.0     0          0         worst of twelve, PASS
sp-1     slice        spare stage  +52.4    0        +9.3     0          0         1,000 ps, 253 cells added
sp-1     slice        spare stage  +3.0     0        +9.3     0          0         870 ps, 253 cells added
sp-1     top          spare stage  +71.8    0        +8.3     0          0         1,000 ps, 84 cells added
sp-1     top          spare stage  +5.2     0        +8.3     0          0         870 ps, 84 cells added
mf-0     slice        metal fix    -2.2     -2.2     +9.3     0          0         870 ps, six NORs rewired, not used
mf-1     slice        metal fix    +3.0     0        +9.3     0          0         870 ps, one pin to a spare tie
tb-r12   slice        bench        n/a      n/a      n/a      n/a        n/a       1.3 model on 1.2 RTL, 30 cases fail
so-ss1   slice        sign-off     +97.7    0        +9.2     0          0         spare, 1,040 ps, PASS
so-ses1  slice        sign-off     +68.9    0        +9.2     0          0         spare, 1,000 ps, PASS
so-sgs1  slice        sign-off     +10.8    0        +9.2     0          0         spare, 870 ps, PASS
so-rs1   slice        sign-off     +97.7    0        +9.2     0          0         fixed, 1,040 ps, PASS
so-res1  slice        sign-off     +68.9    0        +9.2     0          0         fixed, 1,000 ps, PASS
so-rgs1  slice        sign-off     +10.8    0        +9.2     0          0         fixed, 870 ps, PASS
so-st1   top          sign-off     +92.8    0        +9.0     0          0         spare, 1,040 ps, PASS
so-set1  top          sign-off     +69.6    0        +9.0     0          0         spare, 1,000 ps, PASS
so-sgt1  top          sign-off     +2.6     0        +9.3     0          0         spare, 870 ps, PASS
so-rt1   top          sign-off     +92.8    0        +9.0     0          0         fixed, 1,040 ps, PASS
so-ret1  top          sign-off     +69.6    0        +9.0     0          0         fixed, 1,000 ps, PASS
so-rgt1  top          sign-off     +2.6     0        +9.3     0          0         fixed, 870 ps, PASS
r1.3-a   both         release 1.3  +2.6     0        +9.0     0          0         not complete: 9 of 12 PASS, 3 stopped
r1.3-b   both         release 1.3  +2.6     0        +9.0     0          0         12 of 12 PASS; bars: slices PASS
r1.3-b2  top          release bars +2.6     0        +9.0     n/a        0         fixed tops, bars PASS; 1.2 tops PASS
drc-13   slice        drc, seeds   n/a      n/a      n/a      n/a        0         four new GDS, seeds 2, 3, PASS
drc-13t  top          drc, seed 2  n/a      n/a      n/a      n/a        0         fixed, 870 ps, 375 windows, PASS
drc-13u  top          drc, seed 2  n/a      n/a      n/a      n/a        0         other three new tops, PASS
cd-1     slice        diagnosis    +52.4    0        n/a      0          n/a       release 1.3 base at 1,000 ps
fa-1     slice        route        +69.4    0        +9.1     1 track    0         compact, 16,741.3 die
fa-2     slice        placement    failed   failed   n/a      n/a        n/a       compact, 16,535.2 die, no rows
fa-3     slice        final        +107.5   0        +9.8     0          0         compact, 16,741.3 die
ct-1     top          final        +96.1    0        +7.6     0          0         compact of fa-3, 167,558 die
ce-s1    slice        ECO round 1  +87.5    0        +9.8     n/a        0         fa-3, 0 changed, 1,000 ps
ce-t1    top          ECO round 1  +72.9    0        +7.6     n/a        0         ct-1, 0 changed, 1,000 ps
so-cs1   slice        sign-off     +113.2   0        +9.4     0          0         fa-3, 1,040 ps, PASS
so-ces1  slice        sign-off     +93.2    0        +9.4     0          0         fa-3, 1,000 ps, PASS
drc-14s  slice        drc, seeds   n/a      n/a      n/a      n/a        0         fa-3, seeds 2, 3, PASS
so-ct1   top          sign-off     +93.7    0        +8.3     0          62        ct-1, 1,040 ps, FAIL drc M4.S.2
so-cet1  top          sign-off     +70.5    0        +8.3     0          62        ct-1, 1,000 ps, FAIL drc M4.S.2
fa-4     slice        route        +112.7   0        +8.9     2 tracks   0         channels 16.95, 16.178
fa-5     slice        final        +113.3   0        +9.8     0          0         channels 17.4, 15.728, compact
ct-2     top          final        +130.0   0        +9.7     0          0         compact of fa-5, 167,558 die
ce-s2    slice        ECO round 1  +87.3    0        +9.8     n/a        0         fa-5, 0 changed, 1,000 ps
ce-t2    top          ECO round 1  +106.8   0        +9.7     n/a        0         ct-2, 0 changed, 1,000 ps
so-cs2   slice        sign-off     +115.6   0        +9.1     0          0         fa-5, 1,040 ps, PASS
so-ces2  slice        sign-off     +95.6    0        +9.1     0          0         fa-5, 1,000 ps, PASS
so-ct2   top          sign-off     +138.5   0        +10.0    0          0         ct-2, 1,040 ps, PASS
so-cet2  top          sign-off     +115.3   0        +10.0    0          0         ct-2, 1,000 ps, PASS
drc-14s2 slice        drc, seeds   n/a      n/a      n/a      n/a        0         fa-5, seeds 2, 3, PASS
drc-14t  top          drc, seed 2  n/a      n/a      n/a      n/a        0         ct-2, 339 windows, PASS
r1.4     both         release 1.4  +95.6    0        +9.1     0          0         4 of 4 PASS under the bars
drc-14t3 top          drc, seed 3  n/a      n/a      n/a      n/a        0         ct-2, 339 windows, PASS
======== ============ ============ ======== ======== ======== ========== ========= ==================
