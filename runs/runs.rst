.. ==========================================================================
.. runs.rst - table of the flow runs
.. ==========================================================================

=========================
Midzor-FGS flow runs
=========================

The runs of the flow are listed below, newest last. Slack is at the slow
corner, with ideal clocks before the clock tree, and hold at the fast
corner. Hold, overflow and DRC figures appear from the stage that first
measures them.

=====  ==========  ===========  =========  ========  ========  ==========  ========  ============  ==========
Run    Level       Stage        WNS (ps)   TNS (ps)  Hold      Overflow    DRC       Area (um2)    Cells
=====  ==========  ===========  =========  ========  ========  ==========  ========  ============  ==========
001    fgs_grain   synthesis    +1 (est)   n/a       n/a       n/a         n/a       20,487        43,926
001    fgs_top     synthesis    +20 (est)  n/a       n/a       n/a         n/a       3,177         6,987
002    fgs_grain   placement    +0.9       0         n/a       0           n/a       7,991.8       48,225
002    fgs_top     placement    +13.2      0         n/a       0           n/a       1,661.3       10,731
003    fgs_grain   placement    +2.8       0         n/a       n/a         n/a       8,130         48,687
003    fgs_top     placement    -16.4      -16.7     n/a       n/a         n/a       1,666         10,699
004    fgs_grain   clock tree   -20.0      -78       +6.5      n/a         n/a       8,445         51,312
004    fgs_grain   route        -8.3       -20       +4.4      0           6         8,580         52,981
004    fgs_top     clock tree   -172.6     -1,853    -68.1     n/a         n/a       2,081         14,504
004    fgs_top     global rt.   -143.8     -18,990   -70.4     18          n/a       2,563         19,505
005    fgs_grain   route        -9.1       -93.7     +6.4      0           0         n/a           53,886
005    fgs_top     placement    -9.9       -9.9      n/a       n/a         n/a       1,658         10,777
006    fgs_top     placement    +39.6      0         n/a       n/a         n/a       n/a           n/a
006    fgs_top     clock tree   -173.2     -5,804    -323.4    n/a         n/a       n/a           15,332
006    fgs_top     global rt.   -77.9      -9,099    -119.9    7           n/a       n/a           20,183
008    fgs_grain   route        -7.3       -7.3      +9.3      0           0         n/a           53,799
009    fgs_top     clock tree   -144.0     -61,306   +1.3      n/a         n/a       n/a           17,488
009    fgs_top     global rt.   -133.3     -51,934   +1.3      4           n/a       n/a           23,586
009    fgs_top     route        -149.3     -52,810   -9.2      0           0         n/a           23,586
010    fgs_grain   route        +0.9       0         +7.8      0           0         n/a           53,892
010    fgs_top     clock tree   -142.9     -56,825   +1.0      n/a         n/a       n/a           19,843
010    fgs_top     global rt.   -189.3     -78,528   +1.0      2           n/a       n/a           28,609
010    fgs_top     route        -176.5     -56,715   -9.4      0           0         n/a           28,609
012    fgs_grain   route        +0.9       0         +7.8      0           0         n/a           53,892
012    fgs_top     placement    +22.8      0         n/a       n/a         n/a       2,075.9       13,538
012    fgs_top     clock tree   -24.4      -755      -29.5     n/a         n/a       n/a           18,720
012    fgs_top     global rt.   -55.7      -4,115    +0.9      0           n/a       n/a           21,786
012    fgs_top     route        -57.1      -3,672    -10.4     0           0         n/a           21,786
012    fgs_top     ECO          -28.1      -994      +4.4      0           0         n/a           22,411
013    fgs_grain   route        +0.9       0         +7.8      0           0         n/a           53,892
013    fgs_top     placement    +22.8      0         n/a       n/a         n/a       2,075.9       13,538
013    fgs_top     clock tree   -17.8      -109      +1.2      n/a         n/a       n/a           18,034
013    fgs_top     global rt.   +14.2      0         +5.7      0           n/a       n/a           21,205
013    fgs_top     route        -12.0      -23       -46.4     0           0         n/a           21,205
013    fgs_top     ECO          +10.2      0         +6.8      0           0         n/a           22,083
014    fgs_grain   route        +0.9       0         +7.8      0           0         n/a           53,892
014    fgs_top     ECO          +10.2      0         +6.8      0           0         n/a           22,083
015    fgs_top     clock tree   -17.8      -109      +1.2      n/a         n/a       n/a           17,796
015    fgs_top     global rt.   +11.9      0         +4.9      1           n/a       n/a           18,781
015    fgs_top     route        +16.1      0         -49.5     0           0         n/a           18,781
015    fgs_top     ECO          +16.1      0         +3.7      0           0         n/a           20,395
016    fgs_grain   placement    +11.8      0         n/a       n/a         n/a       8,253.2       49,677
016    fgs_grain   clock tree   -18.3      -20       +8.9      n/a         n/a       n/a           52,891
016    fgs_grain   global rt.   +0.1       0         +3.5      8           n/a       n/a           54,812
016    fgs_grain   route        -0.4       -0.4      +5.4      0           0         n/a           54,812
016    fgs_grain   ECO          +4.7       0         +5.4      0           0         n/a           54,812
016    fgs_top     placement    +30.7      0         n/a       n/a         n/a       2,063.9       13,294
016    fgs_top     clock tree   -8.9       -54       +5.4      n/a         n/a       n/a           17,586
016    fgs_top     global rt.   +11.3      0         +5.2      2           n/a       n/a           18,537
016    fgs_top     route        +22.0      0         -30.7     0           0         n/a           18,537
016    fgs_top     ECO          +14.8      0         +8.3      0           0         n/a           19,735
017    fgs_top     global rt.   -5.0       n/a       +0.9      3           n/a       n/a           17,839
017    fgs_top     route        -12.0      n/a       -9.1      0           0         n/a           17,839
017    fgs_top     ECO          +4.2       0         +9.9      0           0         n/a           18,592
018    fgs_top     clock tree   -0.5       -0.5      +5.3      n/a         n/a       n/a           16,735
018    fgs_top     global rt.   -8.2       -71.6     -5.4      1           n/a       n/a           18,023
018    fgs_top     route        -10.1      -93.0     -0.1      0           0         n/a           18,023
018    fgs_top     ECO          +10.3      0         +9.1      0           0         n/a           18,696
019    fgs_top     clock tree   -10.9      -10.9     +4.9      n/a         n/a       n/a           16,540
019    fgs_top     global rt.   +8.6       0         -51.2     2           n/a       n/a           17,551
019    fgs_top     route        +1.1       0         -13.9     0           0         n/a           17,551
019    fgs_top     ECO          +2.6 (*)   0         +7.4      0           0         n/a           17,890
021    fgs_grain   clock tree   -25.9      -25.9     +0.9      n/a         n/a       n/a           52,470
021    fgs_grain   global rt.   +7.3       0         +1.0      3           n/a       n/a           54,291
021    fgs_grain   route        +5.3       0         +1.2      0           0         n/a           54,291
021    fgs_top     clock tree   -28.3      -692.8    +5.3      n/a         n/a       n/a           18,548
021    fgs_top     global rt.   +0.7       0         -13.1     3           n/a       n/a           19,886
021    fgs_top     route        +1.7       0         -23.1     0           0         n/a           19,886
021    fgs_top     ECO          +3.2       0         +9.2      0           0         n/a           20,130
022    fgs_grain   ECO          +5.3       0         +1.2      0           0         n/a           54,291
022    fgs_top     clock tree   -41.5      -451.5    +1.5      n/a         n/a       n/a           17,598
022    fgs_top     global rt.   -37.7      -910.9    -10.3     2           n/a       n/a           18,633
022    fgs_top     route        -34.6      -286.5    -35.6     0           0         n/a           18,633
022    fgs_top     ECO          +3.6       0         +10.1     0           0         n/a           18,839
023    fgs_top     ECO          +3.2       0         +8.3      0           0         n/a           19,138
024    fgs_grain   clock tree   -9.9       -397.4    +4.9      n/a         n/a       n/a           53,322
024    fgs_grain   global rt.   -3.6       -48.8     +10.0     23          n/a       n/a           56,331
024    fgs_grain   route        +6.2       0         -3.9      0           0         n/a           56,331
024    fgs_grain   ECO          +6.1       0         +0.4      0           0         n/a           56,698
024    fgs_top     clock tree   -38.2      -598.7    +2.1      n/a         n/a       n/a           18,084
024    fgs_top     global rt.   -33.3      -1,737    -5.3      1           n/a       n/a           19,279
024    fgs_top     route        -24.0      -177.3    -20.4     0           0         n/a           19,279
024    fgs_top     ECO          +3.0       0         +4.4      0           0         n/a           19,577
025    fgs_grain   clock tree   -10.5      -94.8     +9.1      n/a         n/a       n/a           52,796
025    fgs_grain   global rt.   -17.2      -228.7    +10.7     4           n/a       n/a           54,701
025    fgs_grain   route        +2.9       0         +8.5      0           0         n/a           54,701
025    fgs_grain   ECO          +5.2       0         +5.2      0           0         n/a           54,737
025    fgs_top     clock tree   -88.4      -1,579    +2.7      n/a         n/a       n/a           17,415
025    fgs_top     global rt.   -11.7      -15.1     -17.3     3           n/a       n/a           18,814
025    fgs_top     route        -7.0       -10.9     -5.6      0           0         n/a           18,814
025    fgs_top     ECO          +1.4       0         +8.8      0           0         n/a           18,885
026    fgs_grain   clock tree   -10.5      -94.8     +9.1      n/a         n/a       n/a           52,796
026    fgs_grain   global rt.   -17.2      -228.7    +10.7     4           n/a       n/a           54,701
026    fgs_grain   route        +2.9       0         +8.5      0           0         n/a           54,701
026    fgs_grain   ECO          +5.2       0         +5.2      0           0         n/a           54,737
026    fgs_top     clock tree   -82.7      -2,230    +5.0      n/a         n/a       n/a           17,320
026    fgs_top     global rt.   +1.4       0         -7.0      7           n/a       n/a           19,054
026    fgs_top     route        -6.7       -14.1     -14.0     0           0         n/a           19,054
026    fgs_top     ECO          +10.1      0         +5.2      0           0         n/a           19,217
=====  ==========  ===========  =========  ========  ========  ==========  ========  ============  ==========

Hold is the worst over modes and corners. (*) Run 019's ECO stage reads
setup with a second reference register for the pixel inputs, the one
nearest the slow corner's mean; its final stage reads +14.5 ps with the
stages' own. Areas of placed runs are
standard cells only; the SRAMs add 14,044.8 um2
to a partition and 2,064 um2 to the top. Each run has a record of its own
beside this table. Run 014 is the clean run of release 1.0, whose layouts
equal those of run 013, and run 020 that of release 1.1, whose layouts
equal those of runs 016 and 019; the attempts on copies of the top that its record
describes are not listed here. Run 021's top rows are its second layout, with
the tables on their registers' leaves. Run 022 is the clean run of release
1.2, whose partition equals run 021's, and run 023 the ECO stage on run
022's routed top. Run 024 is a clean run of the latency repair, stopped
after the partition failed sign-off, and run 025's rows are its trial
partition on the frozen outline and the first of its two trial tops. Run
026 is release 1.3's run, whose top rows are its third layout.
