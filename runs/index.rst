.. ----------------------------------------------------------------------------
.. index.rst  Runs of the ncf block
.. ----------------------------------------------------------------------------

=============
Runs of ncf
=============

Every run that reached a stage is listed in the following table. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
specification's uncertainty. WNS, TNS and hold are for ``clk_mod`` in ps,
with ideal clocks before the clock tree and propagated clocks after it. Hold
is at the slow corner before the tree and at the fast corner (FF) after it. Area is standard-cell area in um2
without the SRAMs. A dash marks a figure that the stage does not give. The DRC count is
the router's marker count at the end of detailed routing, or of its
first pass for the stopped runs eco-1 and eco-2.

==============  ================  ======  =====  =====  ========  ====  ======  ==============
Run             Stage             WNS     TNS    Hold   Overflow  DRC   Area    Record
==============  ================  ======  =====  =====  ========  ====  ======  ==============
synth-t12       synthesis         -       -      -      -         -     11,675  synth-taps.rst
synth-t8        synthesis         -       -      -      -         -     9,442   synth-taps.rst
place-t12       placement         +55.7   0      +10.0  -         -     12,403  place.rst
place-t8        placement         +71.4   0      +10.0  -         -     10,126  place.rst
dpl-t8          repair            +50.9   0      +4.4   -         -     10,174  place.rst
cts-t8          clock tree        +20.8   0      +12.3  -         -     10,694  backend.rst
grt-t8          global route      +2.2    0      +12.2  0         -     10,722  backend.rst
drt-t8          detailed route    -       -      -      0         0     -       backend.rst
signoff-1       sign-off          +41.6   0      -2.6   -         0     10,627  signoff-1.rst
eco-1           ECO route         -       -      -      -         674k  -       eco.rst
eco-2           ECO route         -       -      -      -         128   -       eco.rst
views-1         views             -       -      -13.2  -         -     -       eco.rst
dpl-2           repair            +54.4   0      +35.2  -         -     10,188  signoff-2.rst
cts-2           clock tree        +5.0    0      +12.3  -         -     10,699  signoff-2.rst
grt-2           global route      +6.1    0      +12.2  0         -     10,725  signoff-2.rst
drt-2           detailed route    -       -      -      0         0     -       signoff-2.rst
eco-3           ECO               -       -      +0.6   -         -     -       signoff-2.rst
signoff-2       sign-off          +33.4   0      +6.1   -         0     10,630  signoff-2.rst
record-2        record            +33.4   0      +6.1   -         -     10,630  signoff-2.rst
signoff-3       make signoff      +33.4   0      +6.1   0         0     10,630  signoff-3.rst
synth-ties-1    synthesis         -       -      -      -         -     9,442   synth-ties.rst
fp-ties-1       floorplan         -       -      -      -         -     -       synth-ties.rst
synth-ties-2    synthesis         -       -      -      -         -     9,219   synth-ties.rst
fp-ties-2       floorplan         -       -      -      -         -     -       synth-ties.rst
synth-ties-3    synthesis         -       -      -      -         -     9,223   synth-ties.rst
synth-ties-4    synthesis         -       -      -      -         -     9,238   synth-ties.rst
views-2         views             +37.8   0      +0.1   -         -     -       views-2.rst
eco-4           ECO hold          -       -      +6.1   -         -     -       eco-4.rst
region-1        global route      -21.5   -103   +0.9   0         -     10,850  floorplan.rst
grt-3           global route      +6.1    0      +12.2  0         -     10,725  floorplan.rst
m7-ta           track assignment  -       -      -      -         -     -       m7.rst
m7-drt          detailed route    -       -      -      0         0     -       m7.rst
lms-1           model             -       -      -      -         -     -       lms.rst
lms-2           model             -       -      -      -         -     -       lms.rst
lms-3           model             -       -      -      -         -     -       lms.rst
lms-4           model             -       -      -      -         -     -       lms.rst
lms-5           model             -       -      -      -         -     -       lms.rst
fp-r17-1        floorplan         -       -      -      -         -     10,188  release.rst
fp-r17-2        floorplan         -       -      -      -         -     10,188  release.rst
release-1       make signoff      +108.0  0      +2.6   0         0     11,284  release.rst
release-2       make signoff      +98.6   0      +3.7   0         0     11,288  release.rst
record-3        record            +98.6   0      +3.7   -         -     11,288  release.rst
release-bars    sign-off          +98.6   0      +3.7   -         0     11,288  release.rst
dpl-3           repair            +124.3  0      +35.2  -         -     10,853  release-1.1.rst
fp-11           floorplan         -       -      -      -         -     10,987  release-1.1.rst
lms-6           model             -       -      -      -         -     -       lms.rst
lms-7           model             -       -      -      -         -     -       lms.rst
lms-8           model             -       -      -      -         -     -       lms.rst
lms-9           model             -       -      -      -         -     -       lms.rst
lms-10          model             -       -      -      -         -     -       lms.rst
lms-11          model             -       -      -      -         -     -       lms.rst
lms-12          model             -       -      -      -         -     -       lms.rst
lms-13          model             -       -      -      -         -     -       lms.rst
lms-14          model             -       -      -      -         -     -       lms.rst
budget-1        model             -       -      -      -         -     -       lms.rst
release-3       repair            +39.4   0      +36.1  -         -     -       release-1.1.rst
release-3       clock tree        +1.9    0      +11.9  -         -     -       release-1.1.rst
release-3       global route      -4.3    -10    +10.4  0         -     -       release-1.1.rst
release-3       detailed route    -       -      -      0         0     -       release-1.1.rst
release-3       ECO route         -       -      -      -         0     -       release-1.1.rst
release-3       make signoff      +25.1   0      +0.5   0         0     12,174  release-1.1.rst
signoff-4       sign-off          +25.1   0      +0.5   -         0     12,174  release-1.1.rst
ci-1.1          make ci           -       -      -      -         -     -       release-1.1.rst
acquisition-1   bench             -       -      -      -         -     -       acquisition.rst
lms-15          model             -       -      -      -         -     -       lms.rst
lms-16          model             -       -      -      -         -     -       lms.rst
lms-17          model             -       -      -      -         -     -       lms.rst
lms-18          model             -       -      -      -         -     -       lms.rst
budget-2        model             -       -      -      -         -     -       lms.rst
lms-19          model             -       -      -      -         -     -       lms.rst
lms-20          model             -       -      -      -         -     -       lms.rst
lms-21          model             -       -      -      -         -     -       lms.rst
lms-22          model             -       -      -      -         -     -       lms.rst
lms-23          model             -       -      -      -         -     -       lms.rst
lms-24          model             -       -      -      -         -     -       lms.rst
lms-25          model             -       -      -      -         -     -       lms.rst
lms-26          model             -       -      -      -         -     -       lms.rst
lms-27          model             -       -      -      -         -     -       lms.rst
lms-28          model             -       -      -      -         -     -       lms.rst
lms-29          model             -       -      -      -         -     -       lms.rst
lms-30          model             -       -      -      -         -     -       lms.rst
lms-31          synthesis         -       -      -      -         -     -       lms.rst
cts-3           clock tree        -0.3    -0.3   +12.2  -         -     -       release-1.2.rst
cts-3           global route      +8.6    0      -9.2   0         -     -       release-1.2.rst
cts-3           detailed route    -       -      -      0         0     -       release-1.2.rst
cts-3           ECO route         -       -      -      -         -     -       release-1.2.rst
cts-4           clock tree        -0.3    -0.3   +12.2  -         -     -       release-1.2.rst
cts-4           global route      +6.9    0      +15.0  0         -     -       release-1.2.rst
hold-1          STA               -       -      +0.5   -         -     -       release-1.2.rst
release-4       repair            +39.4   0      +36.1  -         -     -       release-1.2.rst
release-4       clock tree        -0.3    -0.3   +12.2  -         -     -       release-1.2.rst
release-4       global route      +6.9    0      +15.0  0         -     -       release-1.2.rst
release-4       detailed route    -       -      -      0         0     -       release-1.2.rst
release-4       make signoff      +37.7   0      +3.9   0         0     12,182  release-1.2.rst
signoff-5       sign-off          +37.7   0      +3.9   -         0     12,182  release-1.2.rst
signoff-6       sign-off          +37.7   0      +3.9   -         0     12,182  release-1.2.rst
ci-1.2          make ci           -       -      -      -         -     -       release-1.2.rst
cts-5           clock tree        -0.3    -0.3   +12.5  -         -     -       release-1.2.rst
eco-5           ECO route         -       -      +7.8   -         0     -       release-1.2.rst
ci-1.2b         make ci           -       -      -      -         -     -       release-1.2.rst
release-5       repair            +39.4   0      +36.1  -         -     -       release-1.2.rst
release-5       clock tree        -0.3    -0.3   +12.5  -         -     -       release-1.2.rst
release-5       global route      +6.7    0      +15.0  0         -     -       release-1.2.rst
release-5       detailed route    -       -      -      0         0     -       release-1.2.rst
release-5       make signoff      +35.1   0      +7.1   0         0     12,184  release-1.2.rst
signoff-7       sign-off          +35.1   0      +7.1   -         0     12,184  release-1.2.rst
signoff-8       sign-off          +35.1   0      +7.1   -         0     12,184  release-1.2.rst
ci-1.2c         make ci           -       -      -      -         -     -       release-1.2.rst
lms-32          model             -       -      -      -         -     -       lms.rst
lms-33          model             -       -      -      -         -     -       lms.rst
lms-34          model             -       -      -      -         -     -       lms.rst
lms-35          model             -       -      -      -         -     -       lms.rst
lms-36          model             -       -      -      -         -     -       lms.rst
lms-37          model             -       -      -      -         -     -       lms.rst
lms-38          model             -       -      -      -         -     -       lms.rst
lms-39          model             -       -      -      -         -     -       lms.rst
rebuild-1.2     repair            +39.4   0      +36.1  -         -     11,707  area.rst
rebuild-1.2     clock tree        -0.3    -0.3   +12.5  -         -     12,245  area.rst
rebuild-1.2     global route      +6.7    0      +15.0  0         -     12,287  area.rst
rebuild-1.2     detailed route    -       -      -      0         0     -       area.rst
area-1          synthesis         -       -      -      -         -     11,013  area.rst
area-2          synthesis         -       -      -      -         -     9,146   area.rst
area-3          synthesis         -       -      -      -         -     13,620  area.rst
area-4          synthesis         -       -      -      -         -     11,013  area.rst
area-5          synthesis         -       -      -      -         -     9,450   area.rst
area-6          synthesis         -       -      -      -         -     9,508   area.rst
area-7          synthesis         -       -      -      -         -     9,139   area.rst
gatesim-1       gate-level bench  -       -      -      -         -     -       area.rst
trial-1         placement         +18.1   0      +10.1  -         -     9,900   area.rst
trial-1         repair            +10.4   0      +35.2  -         -     9,963   area.rst
trial-1         clock tree        +6.6    0      +13.0  -         -     10,556  area.rst
trial-1         global route      +3.2    0      +15.0  0         -     10,590  area.rst
early-1         early sign-off    -       -      -      -         -     -       area.rst
eco-6           ECO try A         -       -      -      -         -     -       eco-6.rst
eco-6           ECO try B         -       -      +7.7   -         0     -       eco-6.rst
candidate-1     repair            +10.4   0      +35.2  -         -     9,963   release-1.3.rst
candidate-1     clock tree        +6.6    0      +13.0  -         -     10,556  release-1.3.rst
candidate-1     global route      +3.2    0      +15.0  0         -     10,590  release-1.3.rst
candidate-1     detailed route    -       -      -      0         1     -       release-1.3.rst
ci-1.3a         make ci           -       -      -      -         -     -       release-1.3.rst
candidate-2     repair            -5.7    -5.7   +35.2  -         -     9,964   release-1.3.rst
candidate-2     clock tree        +3.5    0      +11.3  -         -     -       release-1.3.rst
candidate-2     global route      -5.8    -7.4   +15.0  0         -     -       release-1.3.rst
candidate-2     detailed route    -       -      -      0         0     -       release-1.3.rst
candidate-2     ECO               -       -      -      -         0     -       release-1.3.rst
candidate-2     sign-off          +45.1   0      +8.1   -         0     10,489  release-1.3.rst
ci-1.3b         make ci           -       -      -      -         -     -       release-1.3.rst
rebuild-1.2     placement         +44.7   0      +10.5  -         -     11,643  area.rst
rebuild-1.2     ECO route         -       -      -      -         -     -       area.rst
trial-1         detailed route    -       -      -      -         -     -       area.rst
candidate-2     placement         +7.8    0      +10.1  -         -     9,899   release-1.3.rst
release-6       placement         +7.8    0      +10.1  -         -     9,899   release-1.3.rst
release-6       repair            -5.7    -5.7   +35.2  -         -     9,964   release-1.3.rst
release-6       clock tree        +3.5    0      +11.3  -         -     -       release-1.3.rst
release-6       global route      -5.8    -7.4   +15.0  0         -     -       release-1.3.rst
release-6       detailed route    -       -      -      0         0     -       release-1.3.rst
release-6       ECO               -       -      -      -         0     -       release-1.3.rst
release-6       make signoff      +45.1   0      +8.1   -         0     10,489  release-1.3.rst
signoff-9       release bars      +45.1   0      +8.1   -         0     10,489  release-1.3.rst
signoff-10      record            +45.1   0      +8.1   -         0     10,489  release-1.3.rst
ci-1.3c         make ci           -       -      -      -         -     -       release-1.3.rst
ci-1.3d         make ci           -       -      -      -         -     -       release-1.3.rst
spares-1        placement         -10.4   -10.4  +10.3  -         -     9,993   release-1.4.rst
spares-1        logic checks      -       -      -      -         -     -       release-1.4.rst
spares-2        placement         -10.4   -10.4  +10.3  -         -     9,993   release-1.4.rst
spares-2        repair            +6.5    0      +35.3  -         -     10,057  release-1.4.rst
early-2         early sign-off    -       -      -      -         -     -       release-1.4.rst
signoff-11      logic checks      -       -      -      -         -     -       release-1.4.rst
eco-7           ECO route         -       -      -      -         0     -       release-1.4.rst
ci-1.4a         make ci           -       -      -      -         -     -       release-1.4.rst
release-7       placement         -10.4   -10.4  +10.3  -         -     9,993   release-1.4.rst
release-7       repair            +6.5    0      +35.3  -         -     10,057  release-1.4.rst
release-7       clock tree        +1.6    0      +11.0  -         -     -       release-1.4.rst
release-7       global route      -91.1   -273   +14.4  0         -     -       release-1.4.rst
release-7       detailed route    -       -      -      0         0     -       release-1.4.rst
release-7       ECO               -       -      -      -         0     -       release-1.4.rst
release-7       make signoff      -64.1   -129   -0.77  -         0     10,608  release-1.4.rst
spread-2        extracted route   -64.1   -      -      -         -     -       release-1.4.rst
grt-r1          global route      +10.1   0      +10.9  0         -     -       release-1.4.rst
rewire-1        ECO route         +292.0  0      +3.6   -         0     -       release-1.4.rst
candidate-3     detailed route    -       -      -      0         0     -       release-1.4.rst
signoff-12      frozen, routing   -       -      -      -         0     -       release-1.4.rst
grt-f1          repair            -2.8    -2.8   +35.3  -         -     10,088  release-1.4.rst
grt-f1          global route      +10.0   0      +13.5  0         -     -       release-1.4.rst
ci-1.4b         make ci           -       -      -      -         -     -       release-1.4.rst
eco-8           ECO route         -       -      +6.4   -         0     -       release-1.4.rst
candidate-4     repair            -2.8    -2.8   +35.3  -         -     10,088  release-1.4.rst
candidate-4     clock tree        +0.7    0      +11.0  -         -     -       release-1.4.rst
candidate-4     global route      +10.0   0      +13.5  0         -     -       release-1.4.rst
candidate-4     detailed route    -       -      -      0         0     -       release-1.4.rst
candidate-4     ECO               -       -      -      -         0     -       release-1.4.rst
candidate-4     sign-off          +29.1   0      +6.8   -         0     10,652  release-1.4.rst
spread-1        extracted route   +45.1   -      -      -         -     -       release-1.4.rst
release-8       placement         -10.4   -10.4  +10.3  -         -     9,993   release-1.4.rst
release-8       repair            -2.8    -2.8   +35.3  -         -     10,088  release-1.4.rst
release-8       clock tree        +0.7    0      +11.0  -         -     -       release-1.4.rst
release-8       global route      +10.0   0      +13.5  0         -     -       release-1.4.rst
release-8       detailed route    -       -      -      0         0     -       release-1.4.rst
release-8       ECO               -       -      -      -         0     -       release-1.4.rst
release-8       make signoff      +29.1   0      +6.8   -         0     10,652  release-1.4.rst
signoff-13      release bars      +29.1   0      +6.8   -         0     10,652  release-1.4.rst
signoff-14      record            +29.1   0      +6.8   -         0     10,652  release-1.4.rst
rewire-2        ECO route         +221.9  0      +8.0   -         0     -       release-1.4.rst
signoff-15      frozen, routing   -       -      -      -         0     -       release-1.4.rst
ci-1.4c         make ci           -       -      -      -         -     -       release-1.4.rst
release-9       global route      +10.0   0      +13.5  0         -     -       stamps.rst
release-9       detailed route    -       -      -      0         0     -       stamps.rst
release-9       make signoff      +28.8   0      +6.8   -         0     10,652  stamps.rst
stamps-1        ECO route         +221.9  0      +8.0   -         0     -       stamps.rst
signoff-16      frozen, routing   -       -      -      -         0     -       stamps.rst
skip-1          bench             -       -      -      -         -     -       skip-window.rst
trace-1         detailed route    -       -      -      0         0     -       stamps.rst
trace-2         detailed route    -       -      -      -         -     -       stamps.rst
trace-3         global route      -       -      -      -         -     -       stamps.rst
ci-1.5a         make ci           -       -      -      -         -     -       stamps.rst
ci-1.5b         make ci           -       -      -      -         -     -       stamps.rst
paths-1         synthesis         -       -      -      -         -     -       release-1.5.rst
release-10      ECO               -       -      -      -         0     -       release-1.5.rst
trial-1         ECO route         +318.4  0      +68.4  -         0     -       release-1.5.rst
trial-2         sign-off          +28.9   0      +6.8   -         0     10,652  release-1.5.rst
fold-1          clock tree        -       -      -      -         -     -       release-1.5.rst
cts-exp-a       clock tree        -       -      -      -         -     -       release-1.5.rst
cts-exp-b       clock tree        -       -      -      -         -     -       release-1.5.rst
mirror-1        mirroring         -       -      -      -         -     -       release-1.5.rst
release-11      clock tree        +0.7    0      +6.0   -         -     -       release-1.5.rst
release-11      global route      +10.0   0      +13.5  0         -     -       release-1.5.rst
fold-2          global route      +10.0   0      +13.5  0         -     -       release-1.5.rst
release-11      make signoff      +28.8   0      +6.8   -         0     10,652  release-1.5.rst
cr2-rewire-1    ECO route         +318.4  0      +68.4  -         0     -       release-1.5.rst
signoff-17      record            +28.9   0      +6.8   -         0     10,652  release-1.5.rst
signoff-18      sign-off          +28.9   0      +6.8   -         0     10,652  release-1.5.rst
signoff-19      release bars      +28.9   0      +6.8   -         0     10,652  release-1.5.rst
cr2-1           CR-2 checks       -       -      -      -         -     -       release-1.5.rst
faults-1        stuck-at          -       -      -      -         -     -       release-1.5.rst
ci-1.5c         make ci           -       -      -      -         -     -       release-1.5.rst
ci-1.5d         make ci           -       -      -      -         -     -       release-1.5.rst
ci-1.5e         make ci           -       -      -      -         -     -       release-1.5.rst
ci-1.5f         make ci           -       -      -      -         -     -       release-1.5.rst
release-12      placement         -       -      -      -         -     -       release-1.6.rst
release-12      make signoff      +48.6   0      +6.1   -         0     10,672  release-1.6.rst
clock-eco-1     ECO route         -       -      -      -         0     -       release-1.6.rst
release-12b     make signoff      +48.3   0      +6.3   -         0     10,672  release-1.6.rst
retime-1        ECO re-timing     +28.8   0      +6.8   -         -     -       release-1.6.rst
retime-bad-1    ECO re-timing     -305.3  -      +6.8   -         -     -       release-1.6.rst
retime-bad-2    ECO re-timing     -265.8  -      +6.3   -         0     -       release-1.6.rst
power-r11       power             -       -      -      -         -     -       power.rst
power-r12b      power             -       -      -      -         -     -       power.rst
release-13      make signoff      +48.3   0      +6.3   -         0     10,672  release-1.6.rst
window-r11      skip paths        +84.4   -      -      -         -     -       release-1.6.rst
window-1        skip paths        +91.2   -      +79.7  -         -     -       release-1.6.rst
signoff-20      release bars      +48.3   0      +6.3   -         0     10,672  release-1.6.rst
signoff-21      record            +48.3   0      +6.3   -         0     10,672  release-1.6.rst
cr2-bad-2       CR-2 checks       -       -      -      -         -     -       release-1.6.rst
ci-1.6a         make ci           -       -      -      -         -     -       release-1.6.rst
ci-1.6b         make ci           -       -      -      -         -     -       release-1.6.rst
ci-1.6c         make ci           -       -      -      -         -     -       release-1.6.rst
ci-1.7a         make ci           -       -      -      -         -     -       release-1.6.rst
ci-1.7b         make ci           -       -      -      -         -     -       release-1.6.rst
==============  ================  ======  =====  =====  ========  ====  ======  ==============
