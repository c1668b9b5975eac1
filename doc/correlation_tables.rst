.. ============================================================================
.. correlation_tables.rst : correlation tables, generated
.. ============================================================================
.. Written by scripts/correlation_tables.py (make correlation) from the check
.. outputs in build/LEVEL/checks. Edits are lost on the next run.

2.1 Slice
---------

Unit resistance and capacitance of each routing layer in the level's table are
compared below with extraction of the final routed layout (run 024, commit
3450253).

=====  ================  ===========  =======  ===============  ===========  =======  =============
Layer  R table (ohm/um)  R extracted  R error  C table (fF/um)  C extracted  C error  Share of wire
=====  ================  ===========  =======  ===============  ===========  =======  =============
M2     29.73             29.73        0.0%     0.1746           0.1740       +0.3%    13.4%
M3     31.30             31.30        0.0%     0.1478           0.1484       -0.4%    25.5%
M4     18.03             18.03        0.0%     0.1752           0.1764       -0.7%    22.6%
M5     18.99             18.99        0.0%     0.1735           0.1746       -0.6%    25.0%
M6     11.87             11.87        0.0%     0.1855           0.1834       +1.1%    13.5%
=====  ================  ===========  =======  ===============  ===========  =======  =============

The capacitance that placement and global routing estimate for the same layout
is compared below with extraction, for the 6,423 nets longer than 20 um (run
024, commit 3450253). The error is the estimate less the extracted value, in
percent of the extracted value.

==============  ======  =====  ==========  ==============  ======  ======  ======  ======
Stage           Kind    Nets   Within 15%  5th percentile  25th    Median  75th    95th
==============  ======  =====  ==========  ==============  ======  ======  ======  ======
placement       all     6,423  60.0%       -24.9%          -13.9%  -3.7%   +9.6%   +31.7%
                signal  5,793  61.5%       -25.2%          -15.0%  -5.6%   +6.0%   +31.3%
                clock   630    46.8%       -0.2%           +9.8%   +15.6%  +21.5%  +33.2%
global routing  all     6,423  64.4%       -12.1%          -0.8%   +7.9%   +19.2%  +36.6%
                signal  5,793  70.8%       -12.9%          -1.8%   +6.3%   +15.5%  +34.6%
                clock   630    6.0%        +13.7%          +22.3%  +27.0%  +32.6%  +39.8%
==============  ======  =====  ==========  ==============  ======  ======  ======  ======

The distribution of the error over the estimated nets longer than 20 um is
given below, as the share of nets in each band of error.

==============  ======  ===========  ==========  =========  ==========  ===========  ======
Stage           < -30%  -30 to -15%  -15 to -5%  -5 to +5%  +5 to +15%  +15 to +30%  > +30%
==============  ======  ===========  ==========  =========  ==========  ===========  ======
placement       0.6%    22.0%        24.2%       20.8%      15.0%       11.7%        5.6%
global routing  0.0%    2.9%         12.7%       25.5%      26.2%       22.4%        10.3%
==============  ======  ===========  ==========  =========  ==========  ===========  ======

The stage margins are judged below on the 2,000 worst sign-off endpoints at
SS, by the share whose stage slack less the margin exceeds the sign-off slack
by at most 15 ps (run 024, commit 3450253).

==============  ===========  ============  ====================  ====================  =======
Stage           Margin (ps)  Within 15 ps  Median optimism (ps)  95th percentile (ps)  Verdict
==============  ===========  ============  ====================  ====================  =======
placement       80           98.2%         -85.1                 -25.4                 PASS
clock tree      46           98.8%         -45.8                 -19.4                 PASS
global routing  0            97.3%         -21.1                 +6.0                  PASS
==============  ===========  ============  ====================  ====================  =======

2.2 Top
-------

Unit resistance and capacitance of each routing layer in the level's table are
compared below with extraction of the final routed layout (run 024, commit
3450253).

=====  ================  ===========  =======  ===============  ===========  =======  =============
Layer  R table (ohm/um)  R extracted  R error  C table (fF/um)  C extracted  C error  Share of wire
=====  ================  ===========  =======  ===============  ===========  =======  =============
M2     29.71             29.71        0.0%     0.1981           0.1983       -0.1%    14.0%
M3     31.28             31.28        0.0%     0.1476           0.1481       -0.3%    9.0%
M4     18.03             18.03        0.0%     0.2215           0.2201       +0.7%    21.4%
M5     18.98             18.98        0.0%     0.1709           0.1700       +0.5%    7.6%
M6     11.88             11.87        0.0%     0.2445           0.2418       +1.1%    17.0%
M7     12.51             12.51        0.0%     0.1591           0.1586       +0.3%    31.0%
=====  ================  ===========  =======  ===============  ===========  =======  =============

The capacitance that placement and global routing estimate for the same layout
is compared below with extraction, for the 20,456 nets longer than 20 um (run
024, commit 3450253). The error is the estimate less the extracted value, in
percent of the extracted value. The placement estimate lacks 50 of the nets,
which count as outside 15% and are left out of the percentiles.

==============  ======  ======  ==========  ==============  ======  ======  ======  ======
Stage           Kind    Nets    Within 15%  5th percentile  25th    Median  75th    95th
==============  ======  ======  ==========  ==============  ======  ======  ======  ======
placement       all     20,406  60.1%       -30.4%          -13.1%  -6.1%   +7.7%   +41.7%
                signal  19,731  61.2%       -30.8%          -13.4%  -6.6%   +5.2%   +41.3%
                clock   675     30.8%       +0.8%           +13.0%  +20.4%  +29.5%  +46.5%
global routing  all     20,456  65.1%       -17.7%          -8.7%   -0.9%   +16.2%  +46.9%
                signal  19,781  66.8%       -17.8%          -9.0%   -1.5%   +13.4%  +45.0%
                clock   675     14.7%       +7.7%           +21.3%  +30.9%  +42.2%  +60.1%
==============  ======  ======  ==========  ==============  ======  ======  ======  ======

The distribution of the error over the estimated nets longer than 20 um is
given below, as the share of nets in each band of error.

==============  ======  ===========  ==========  =========  ==========  ===========  ======
Stage           < -30%  -30 to -15%  -15 to -5%  -5 to +5%  +5 to +15%  +15 to +30%  > +30%
==============  ======  ===========  ==========  =========  ==========  ===========  ======
placement       5.1%    14.7%        34.0%       18.8%      7.4%        10.7%        9.2%
global routing  1.8%    7.2%         28.2%       26.0%      10.9%       13.5%        12.4%
==============  ======  ===========  ==========  =========  ==========  ===========  ======

The stage margins are judged below on the 2,000 worst sign-off endpoints at
SS, by the share whose stage slack less the margin exceeds the sign-off slack
by at most 15 ps (run 024, commit 3450253).

==============  ===========  ============  ====================  ====================  =======
Stage           Margin (ps)  Within 15 ps  Median optimism (ps)  95th percentile (ps)  Verdict
==============  ===========  ============  ====================  ====================  =======
placement       170          98.3%         -83.2                 -14.7                 PASS
clock tree      144          98.8%         -130.7                -39.9                 PASS
global routing  66           95.5%         -78.9                 +13.4                 PASS
==============  ===========  ============  ====================  ====================  =======
