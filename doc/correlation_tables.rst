.. ============================================================================
.. correlation_tables.rst : correlation tables, generated
.. ============================================================================
.. Written by scripts/correlation_tables.py (make correlation) from the check
.. outputs in build/LEVEL/checks. Edits are lost on the next run.

2.1 Slice
---------

Unit resistance and capacitance of each routing layer in the level's table are
compared below with extraction of the final routed layout (run 023, commit
57173f4).

=====  ================  ===========  =======  ===============  ===========  =======  =============
Layer  R table (ohm/um)  R extracted  R error  C table (fF/um)  C extracted  C error  Share of wire
=====  ================  ===========  =======  ===============  ===========  =======  =============
M2     29.72             29.73        0.0%     0.1733           0.1746       -0.8%    13.2%
M3     31.29             31.30        0.0%     0.1494           0.1478       +1.1%    25.0%
M4     18.03             18.03        0.0%     0.1769           0.1752       +1.0%    22.1%
M5     18.98             18.99        0.0%     0.1720           0.1735       -0.9%    24.9%
M6     11.87             11.87        0.0%     0.1821           0.1855       -1.8%    14.8%
=====  ================  ===========  =======  ===============  ===========  =======  =============

The capacitance that placement and global routing estimate for the same layout
is compared below with extraction, for the 6,287 nets longer than 20 um (run
023, commit 57173f4). The error is the estimate less the extracted value, in
percent of the extracted value.

==============  ======  =====  ==========  ==============  ======  ======  ======  ======
Stage           Kind    Nets   Within 15%  5th percentile  25th    Median  75th    95th
==============  ======  =====  ==========  ==============  ======  ======  ======  ======
placement       all     6,287  60.5%       -24.6%          -13.8%  -4.1%   +8.9%   +30.8%
                signal  5,719  60.8%       -25.0%          -14.9%  -5.9%   +5.9%   +30.7%
                clock   568    57.7%       -2.8%           +6.2%   +12.7%  +19.6%  +31.1%
global routing  all     6,287  63.1%       -12.7%          -0.9%   +8.4%   +19.3%  +37.1%
                signal  5,719  68.5%       -13.1%          -1.9%   +6.7%   +16.2%  +35.2%
                clock   568    8.5%        +13.1%          +20.2%  +25.5%  +32.3%  +41.5%
==============  ======  =====  ==========  ==============  ======  ======  ======  ======

The distribution of the error over the estimated nets longer than 20 um is
given below, as the share of nets in each band of error.

==============  ======  ===========  ==========  =========  ==========  ===========  ======
Stage           < -30%  -30 to -15%  -15 to -5%  -5 to +5%  +5 to +15%  +15 to +30%  > +30%
==============  ======  ===========  ==========  =========  ==========  ===========  ======
placement       0.7%    21.8%        25.2%       20.9%      14.4%       11.6%        5.4%
global routing  0.0%    3.4%         12.5%       24.6%      26.0%       22.9%        10.6%
==============  ======  ===========  ==========  =========  ==========  ===========  ======

The stage margins are judged below on the 2,000 worst sign-off endpoints at
SS, by the share whose stage slack less the margin exceeds the sign-off slack
by at most 15 ps (run 023, commit 57173f4).

==============  ===========  ============  ====================  ====================  =======
Stage           Margin (ps)  Within 15 ps  Median optimism (ps)  95th percentile (ps)  Verdict
==============  ===========  ============  ====================  ====================  =======
placement       60           96.7%         -49.1                 -5.9                  PASS
clock tree      46           99.7%         -46.6                 -24.6                 PASS
global routing  0            99.2%         -22.8                 -1.5                  PASS
==============  ===========  ============  ====================  ====================  =======

2.2 Top
-------

Unit resistance and capacitance of each routing layer in the level's table are
compared below with extraction of the final routed layout (run 023, commit
57173f4).

=====  ================  ===========  =======  ===============  ===========  =======  =============
Layer  R table (ohm/um)  R extracted  R error  C table (fF/um)  C extracted  C error  Share of wire
=====  ================  ===========  =======  ===============  ===========  =======  =============
M2     29.71             29.71        0.0%     0.1959           0.1981       -1.1%    13.7%
M3     31.28             31.28        0.0%     0.1456           0.1476       -1.3%    9.1%
M4     18.03             18.03        0.0%     0.2148           0.2215       -3.0%    21.2%
M5     18.99             18.98        0.0%     0.1576           0.1709       -7.8%    7.7%
M6     11.87             11.88        0.0%     0.2353           0.2445       -3.8%    17.2%
M7     12.51             12.51        0.0%     0.1589           0.1591       -0.1%    31.0%
=====  ================  ===========  =======  ===============  ===========  =======  =============

The capacitance that placement and global routing estimate for the same layout
is compared below with extraction, for the 20,363 nets longer than 20 um (run
023, commit 57173f4). The error is the estimate less the extracted value, in
percent of the extracted value. The placement estimate lacks 49 of the nets,
which count as outside 15% and are left out of the percentiles.

==============  ======  ======  ==========  ==============  ======  ======  ======  ======
Stage           Kind    Nets    Within 15%  5th percentile  25th    Median  75th    95th
==============  ======  ======  ==========  ==============  ======  ======  ======  ======
placement       all     20,314  51.8%       -34.8%          -16.6%  -9.8%   +4.7%   +36.6%
                signal  19,519  52.4%       -35.4%          -16.9%  -10.3%  +1.4%   +35.5%
                clock   795     40.6%       +2.5%           +10.4%  +18.2%  +27.9%  +43.3%
global routing  all     20,363  64.3%       -18.5%          -10.8%  -4.3%   +13.7%  +43.8%
                signal  19,568  66.4%       -18.6%          -11.1%  -4.9%   +9.4%   +41.8%
                clock   795     12.2%       +11.2%          +20.6%  +29.8%  +39.4%  +55.5%
==============  ======  ======  ==========  ==============  ======  ======  ======  ======

The distribution of the error over the estimated nets longer than 20 um is
given below, as the share of nets in each band of error.

==============  ======  ===========  ==========  =========  ==========  ===========  ======
Stage           < -30%  -30 to -15%  -15 to -5%  -5 to +5%  +5 to +15%  +15 to +30%  > +30%
==============  ======  ===========  ==========  =========  ==========  ===========  ======
placement       6.9%    23.6%        33.0%       11.8%      7.2%        10.4%        7.2%
global routing  1.8%    9.8%         36.0%       20.5%      7.8%        12.8%        11.3%
==============  ======  ===========  ==========  =========  ==========  ===========  ======

The stage margins are judged below on the 2,000 worst sign-off endpoints at
SS, by the share whose stage slack less the margin exceeds the sign-off slack
by at most 15 ps (run 023, commit 57173f4).

==============  ===========  ============  ====================  ====================  =======
Stage           Margin (ps)  Within 15 ps  Median optimism (ps)  95th percentile (ps)  Verdict
==============  ===========  ============  ====================  ====================  =======
placement       170          96.2%         -81.8                 +4.2                  PASS
clock tree      144          98.5%         -140.9                -46.1                 PASS
global routing  58           95.3%         -53.3                 +13.6                 PASS
==============  ===========  ============  ====================  ====================  =======
