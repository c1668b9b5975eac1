.. ============================================================================
.. correlation_tables.rst : correlation tables, generated
.. ============================================================================
.. Written by scripts/correlation_tables.py (make correlation) from the check
.. outputs in build/LEVEL/checks. Edits are lost on the next run.

2.1 Slice
---------

Unit resistance and capacitance of each routing layer in the level's table are
compared below with extraction of the final routed layout (run 015, commit
45975fe).

=====  ================  ===========  =======  ===============  ===========  =======  =============
Layer  R table (ohm/um)  R extracted  R error  C table (fF/um)  C extracted  C error  Share of wire
=====  ================  ===========  =======  ===============  ===========  =======  =============
M2     29.72             29.72        0.0%     0.1737           0.1739       -0.1%    13.6%
M3     31.29             31.29        0.0%     0.1484           0.1486       -0.1%    26.6%
M4     18.03             18.03        0.0%     0.1724           0.1738       -0.8%    21.5%
M5     18.99             18.99        0.0%     0.1685           0.1694       -0.6%    24.1%
M6     11.87             11.87        0.0%     0.1764           0.1790       -1.5%    14.2%
=====  ================  ===========  =======  ===============  ===========  =======  =============

The capacitance that placement and global routing estimate for the same layout
is compared below with extraction, for the 6,163 nets longer than 20 um (run
015, commit 45975fe). The error is the estimate less the extracted value, in
percent of the extracted value.

==============  ======  =====  ==========  ==============  ======  ======  ======  ======
Stage           Kind    Nets   Within 15%  5th percentile  25th    Median  75th    95th
==============  ======  =====  ==========  ==============  ======  ======  ======  ======
placement       all     6,163  62.1%       -23.9%          -13.3%  -3.3%   +9.4%   +30.7%
                signal  5,554  62.9%       -24.4%          -14.3%  -5.5%   +6.0%   +30.0%
                clock   609    54.8%       -1.2%           +7.4%   +13.4%  +21.0%  +34.7%
global routing  all     6,163  60.0%       -20.1%          -7.4%   +3.4%   +17.9%  +41.0%
                signal  5,554  65.6%       -20.8%          -8.6%   +1.4%   +13.2%  +37.0%
                clock   609    9.4%        +11.9%          +20.7%  +27.8%  +35.6%  +49.2%
==============  ======  =====  ==========  ==============  ======  ======  ======  ======

The distribution of the error over the estimated nets longer than 20 um is
given below, as the share of nets in each band of error.

==============  ======  ===========  ==========  =========  ==========  ===========  ======
Stage           < -30%  -30 to -15%  -15 to -5%  -5 to +5%  +5 to +15%  +15 to +30%  > +30%
==============  ======  ===========  ==========  =========  ==========  ===========  ======
placement       0.8%    20.2%        25.2%       21.5%      15.4%       11.5%        5.4%
global routing  0.4%    10.8%        18.9%       23.0%      18.2%       17.6%        11.2%
==============  ======  ===========  ==========  =========  ==========  ===========  ======

The stage margins are judged below on the 2,000 worst sign-off endpoints at
SS, by the share whose stage slack less the margin exceeds the sign-off slack
by at most 15 ps (run 015, commit 45975fe).

==============  ===========  ============  ====================  ====================  =======
Stage           Margin (ps)  Within 15 ps  Median optimism (ps)  95th percentile (ps)  Verdict
==============  ===========  ============  ====================  ====================  =======
placement       195          66.9%         -30.3                 +81.3                 FAIL
clock tree      62           53.4%         +11.9                 +98.0                 FAIL
global routing  0            97.4%         -9.4                  +10.9                 PASS
==============  ===========  ============  ====================  ====================  =======

2.2 Top
-------

Unit resistance and capacitance of each routing layer in the level's table are
compared below with extraction of the final routed layout (run 015, commit
45975fe).

=====  ================  ===========  =======  ===============  ===========  =======  =============
Layer  R table (ohm/um)  R extracted  R error  C table (fF/um)  C extracted  C error  Share of wire
=====  ================  ===========  =======  ===============  ===========  =======  =============
M2     29.71             29.71        0.0%     0.1947           0.1921       +1.4%    14.1%
M3     31.28             31.28        0.0%     0.1460           0.1437       +1.6%    9.0%
M4     18.03             18.03        0.0%     0.2168           0.2145       +1.1%    22.0%
M5     18.98             18.99        0.0%     0.1623           0.1582       +2.6%    7.1%
M6     11.87             11.87        0.0%     0.2447           0.2428       +0.8%    17.4%
M7     12.51             12.51        0.0%     0.1566           0.1512       +3.6%    30.5%
=====  ================  ===========  =======  ===============  ===========  =======  =============

The capacitance that placement and global routing estimate for the same layout
is compared below with extraction, for the 18,456 nets longer than 20 um (run
015, commit 45975fe). The error is the estimate less the extracted value, in
percent of the extracted value. The placement estimate lacks 60 of the nets,
which count as outside 15% and are left out of the percentiles.

==============  ======  ======  ==========  ==============  ======  ======  ======  ======
Stage           Kind    Nets    Within 15%  5th percentile  25th    Median  75th    95th
==============  ======  ======  ==========  ==============  ======  ======  ======  ======
placement       all     18,396  62.2%       -22.9%          -12.0%  -4.3%   +10.7%  +41.3%
                signal  17,842  63.2%       -23.2%          -12.2%  -4.8%   +9.1%   +41.2%
                clock   554     36.6%       0.0%            +10.0%  +19.7%  +28.5%  +42.3%
global routing  all     18,456  63.8%       -17.1%          -7.9%   +0.9%   +18.0%  +46.5%
                signal  17,902  65.2%       -17.3%          -8.2%   +0.2%   +16.1%  +45.3%
                clock   554     15.7%       +7.2%           +19.0%  +29.5%  +41.1%  +54.7%
==============  ======  ======  ==========  ==============  ======  ======  ======  ======

The distribution of the error over the estimated nets longer than 20 um is
given below, as the share of nets in each band of error.

==============  ======  ===========  ==========  =========  ==========  ===========  ======
Stage           < -30%  -30 to -15%  -15 to -5%  -5 to +5%  +5 to +15%  +15 to +30%  > +30%
==============  ======  ===========  ==========  =========  ==========  ===========  ======
placement       3.0%    13.4%        31.6%       20.9%      9.8%        11.8%        9.5%
global routing  1.1%    7.4%         25.4%       25.1%      13.3%       13.6%        14.1%
==============  ======  ===========  ==========  =========  ==========  ===========  ======

The stage margins are judged below on the 2,000 worst sign-off endpoints at
SS, by the share whose stage slack less the margin exceeds the sign-off slack
by at most 15 ps (run 015, commit 45975fe).

==============  ===========  ============  ====================  ====================  =======
Stage           Margin (ps)  Within 15 ps  Median optimism (ps)  95th percentile (ps)  Verdict
==============  ===========  ============  ====================  ====================  =======
placement       0            2.8%          +163.5                +267.9                FAIL
clock tree      0            70.8%         -8.7                  +80.2                 FAIL
global routing  0            85.8%         -20.6                 +48.3                 FAIL
==============  ===========  ============  ====================  ====================  =======
