.. ============================================================================
.. correlation_tables.rst : correlation tables, generated
.. ============================================================================
.. Written by scripts/correlation_tables.py (make correlation) from the check
.. outputs in build/LEVEL/checks. Edits are lost on the next run.

2.1 Slice
---------

Unit resistance and capacitance of each routing layer in the level's table are
compared below with extraction of the final routed layout (run 019, commit
1ebb76e).

=====  ================  ===========  =======  ===============  ===========  =======  =============
Layer  R table (ohm/um)  R extracted  R error  C table (fF/um)  C extracted  C error  Share of wire
=====  ================  ===========  =======  ===============  ===========  =======  =============
M2     29.72             29.73        0.0%     0.1737           0.1741       -0.2%    13.3%
M3     31.29             31.30        0.0%     0.1484           0.1477       +0.5%    24.7%
M4     18.03             18.03        0.0%     0.1724           0.1758       -2.0%    22.8%
M5     18.99             18.99        0.0%     0.1685           0.1749       -3.7%    25.0%
M6     11.87             11.87        0.0%     0.1764           0.1868       -5.6%    14.2%
=====  ================  ===========  =======  ===============  ===========  =======  =============

The capacitance that placement and global routing estimate for the same layout
is compared below with extraction, for the 6,271 nets longer than 20 um (run
019, commit 1ebb76e). The error is the estimate less the extracted value, in
percent of the extracted value.

==============  ======  =====  ==========  ==============  ======  ======  ======  ======
Stage           Kind    Nets   Within 15%  5th percentile  25th    Median  75th    95th
==============  ======  =====  ==========  ==============  ======  ======  ======  ======
placement       all     6,271  60.2%       -26.2%          -15.6%  -6.2%   +6.1%   +27.7%
                signal  5,744  59.6%       -26.6%          -16.4%  -7.9%   +3.6%   +27.3%
                clock   527    66.8%       -6.2%           +3.2%   +10.3%  +17.4%  +30.7%
global routing  all     6,271  69.1%       -14.7%          -3.2%   +5.7%   +15.5%  +33.2%
                signal  5,744  74.0%       -15.3%          -4.0%   +4.4%   +13.0%  +29.9%
                clock   527    16.1%       +6.2%           +18.9%  +25.2%  +31.1%  +38.8%
==============  ======  =====  ==========  ==============  ======  ======  ======  ======

The distribution of the error over the estimated nets longer than 20 um is
given below, as the share of nets in each band of error.

==============  ======  ===========  ==========  =========  ==========  ===========  ======
Stage           < -30%  -30 to -15%  -15 to -5%  -5 to +5%  +5 to +15%  +15 to +30%  > +30%
==============  ======  ===========  ==========  =========  ==========  ===========  ======
placement       1.4%    25.1%        26.6%       20.3%      13.3%       8.9%         4.5%
global routing  0.2%    4.7%         16.1%       27.2%      25.9%       18.9%        7.2%
==============  ======  ===========  ==========  =========  ==========  ===========  ======

The stage margins are judged below on the 2,000 worst sign-off endpoints at
SS, by the share whose stage slack less the margin exceeds the sign-off slack
by at most 15 ps (run 019, commit 1ebb76e).

==============  ===========  ============  ====================  ====================  =======
Stage           Margin (ps)  Within 15 ps  Median optimism (ps)  95th percentile (ps)  Verdict
==============  ===========  ============  ====================  ====================  =======
placement       195          85.0%         -40.8                 +51.7                 FAIL
clock tree      62           99.8%         -32.1                 -3.3                  PASS
global routing  0            100.0%        -14.8                 +1.2                  PASS
==============  ===========  ============  ====================  ====================  =======

2.2 Top
-------

Unit resistance and capacitance of each routing layer in the level's table are
compared below with extraction of the final routed layout (run 019, commit
1ebb76e).

=====  ================  ===========  =======  ===============  ===========  =======  =============
Layer  R table (ohm/um)  R extracted  R error  C table (fF/um)  C extracted  C error  Share of wire
=====  ================  ===========  =======  ===============  ===========  =======  =============
M2     29.71             29.71        0.0%     0.1947           0.1859       +4.7%    12.4%
M3     31.28             31.28        0.0%     0.1460           0.1407       +3.7%    7.9%
M4     18.03             18.03        0.0%     0.2168           0.2184       -0.7%    22.1%
M5     18.98             18.99        0.0%     0.1623           0.1604       +1.2%    6.5%
M6     11.87             11.87        0.0%     0.2447           0.2470       -1.0%    18.8%
M7     12.51             12.51        0.0%     0.1566           0.1620       -3.3%    32.3%
=====  ================  ===========  =======  ===============  ===========  =======  =============

The capacitance that placement and global routing estimate for the same layout
is compared below with extraction, for the 17,474 nets longer than 20 um (run
019, commit 1ebb76e). The error is the estimate less the extracted value, in
percent of the extracted value. The placement estimate lacks 48 of the nets,
which count as outside 15% and are left out of the percentiles.

==============  ======  ======  ==========  ==============  ======  ======  ======  ======
Stage           Kind    Nets    Within 15%  5th percentile  25th    Median  75th    95th
==============  ======  ======  ==========  ==============  ======  ======  ======  ======
placement       all     17,426  62.0%       -23.2%          -12.9%  -5.4%   +8.7%   +39.4%
                signal  16,928  62.7%       -23.5%          -13.2%  -5.8%   +7.0%   +38.7%
                clock   498     41.6%       -3.1%           +9.8%   +18.3%  +26.9%  +43.0%
global routing  all     17,474  28.2%       -12.1%          +10.6%  +24.0%  +35.8%  +55.8%
                signal  16,976  28.9%       -12.4%          +10.1%  +23.6%  +35.2%  +55.3%
                clock   498     4.8%        +15.4%          +28.7%  +37.3%  +46.4%  +71.0%
==============  ======  ======  ==========  ==============  ======  ======  ======  ======

The distribution of the error over the estimated nets longer than 20 um is
given below, as the share of nets in each band of error.

==============  ======  ===========  ==========  =========  ==========  ===========  ======
Stage           < -30%  -30 to -15%  -15 to -5%  -5 to +5%  +5 to +15%  +15 to +30%  > +30%
==============  ======  ===========  ==========  =========  ==========  ===========  ======
placement       3.1%    15.8%        32.7%       19.9%      9.5%        11.3%        7.7%
global routing  0.5%    2.9%         6.4%        8.6%       13.1%       32.2%        36.3%
==============  ======  ===========  ==========  =========  ==========  ===========  ======

The stage margins are judged below on the 2,000 worst sign-off endpoints at
SS, by the share whose stage slack less the margin exceeds the sign-off slack
by at most 15 ps (run 019, commit 1ebb76e).

==============  ===========  ============  ====================  ====================  =======
Stage           Margin (ps)  Within 15 ps  Median optimism (ps)  95th percentile (ps)  Verdict
==============  ===========  ============  ====================  ====================  =======
placement       0            11.2%         +232.5                +296.4                FAIL
clock tree      0            81.7%         -5.6                  +55.0                 FAIL
global routing  0            87.8%         -19.0                 +38.5                 FAIL
==============  ===========  ============  ====================  ====================  =======
