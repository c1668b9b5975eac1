.. ============================================================================
.. index.rst : table of layout runs
.. ============================================================================

==========
Run table
==========

Each run that reached a layout stage is listed below, with the figures of the
flow's own reports at SS (ideal clocks before the clock tree), or of
sign-off for the sign-off runs (setup at SS, hold at the worst corner). Hold,
overflow and DRC figures exist only from the clock tree and routing stages on.

======  ==========  ===========  ===========  =============  ======  ========  =====  ===============  ==========================
Run     Level       Stage        WNS (ps)     TNS (ps)       Hold    Overflow  DRC    Area             Record
======  ==========  ===========  ===========  =============  ======  ========  =====  ===============  ==========================
001     rae_slice   synthesis    -165         -116,426       n/a     n/a       n/a    7,138 um2 cells  001_first_synthesis.rst
002     rae_slice   synthesis    -47          -4,443         n/a     n/a       n/a    7,177 um2 cells  002_rtl_timing.rst
002     rae         synthesis    -134         -44,738        n/a     n/a       n/a    5,519 um2 cells  002_rtl_timing.rst
003     rae_slice   placement    0 (+29)      0              n/a     n/a       n/a    17,344 um2, 64%  003_first_placement.rst
003     rae         placement    -107         -392           n/a     n/a       n/a    647 x 337 um     003_first_placement.rst
004     rae_slice   placement    +22          0              n/a     n/a       n/a    64%              none (RTL of 5e5e32e)
005     rae_slice   GDS          +43.7 (rcx)  0              +7.3    0         0      17,914 um2, 66%  005_slice_route.rst
006     rae_slice   sign-off     +51.4        0              +1.5    0         0      17,795 um2, 65%  006_slice_signoff.rst
007     rae         placement    +21 (0)      0              n/a     n/a       n/a    647 x 337 um     007_top_spine_placement.rst
008     rae         flat timing  +16.6        0              +1.0    n/a       n/a    647 x 337 um     008_flat_timing.rst
009     rae         route        +2.7 (grt)   0              n/a     0         0      647 x 337 um     009_top_route.rst
010     rae         sign-off     +22.5        0              -58.9   0         0      647 x 337 um     010_top_signoff.rst
011     rae_slice   sign-off     +77.9        0              +1.7    0         0      209 x 134 um     011_slice_signoff_pass.rst
012     rae_slice   sign-off     +74.9        0              +7.7    0         0      209 x 134 um     012_limits_margins_rc.rst
012     rae         sign-off     0            0              +5.8    0         0      647 x 337 um     012_limits_margins_rc.rst
013     rae_slice   sign-off     +74.9        0              +7.7    0         0      209 x 134 um     013_full_signoff.rst
013     rae         sign-off     +10.6        0              +5.8    0         0      647 x 337 um     013_full_signoff.rst
014     rae         sign-off     +11.8        0              +11.4   0         0      647 x 337 um     014_top_ir_diagnosis.rst
015     rae_slice   slack group  +52.4        0              +7.5    0         0      209 x 134 um     015_rc_correlation.rst
015     rae         slack group  +33.4        0              +3.6    2         0      647 x 337 um     015_rc_correlation.rst
016     rae_slice   slack group  +48.0        0              +10.4   0         0      209 x 134 um     016_scan_order_hold.rst
017     rae_slice   slack group  +55.5        0              +7.6    1         0      209 x 134 um     017_stage_margins.rst
017     rae         slack group  0 (+36.9)    0              +7.3    1         0      647 x 337 um     017_stage_margins.rst
018     rae         slack group  0 (shift)    0              +7.4    0         0      647 x 337 um     018_hold_cells_slew.rst
019     rae_slice   sign-off     +35.6        0              +6.5    0         0      209 x 134 um     019_make_signoff.rst
019     rae         sign-off     +51.0        0              +6.0    0         0      647 x 337 um     019_make_signoff.rst
020     rae         slack group  +26.7        0              +3.4    0         0      647 x 337 um     020_input_hold_margins.rst
021     rae         slack group  +51.0        0              +6.0    0         0      647 x 337 um     021_routed_repair.rst
022     rae_slice   slack group  +77.1        0              +4.8    0         0      209 x 134 um     022_rc_refit.rst
022     rae         slack group  +46.3        0              +5.3    2         0      647 x 337 um     022_rc_refit.rst
023     rae_slice   sign-off     +100.8       0              +8.5    0         0      209 x 134 um     023_make_signoff.rst
023     rae         sign-off     +18.0        0              +1.3    0         0      647 x 337 um     023_make_signoff.rst
024     rae_slice   sign-off     +95.3        0              +3.1    0         0      209 x 134 um     024_make_signoff.rst
024     rae         sign-off     +46.4        0              +0.2    0         0      647 x 337 um     024_make_signoff.rst
025     rae_slice   sign-off     +95.3        0              +3.1    0         0      209 x 134 um     025_eco_release.rst
025     rae (ECO)   sign-off     +23.0        0              +0.1    0         0      647 x 337 um     025_eco_release.rst
026     rae_slice   sign-off     +10.8        0              +3.1    0         0      209 x 134 um     026_power_recovery.rst
026     rae (ECO)   sign-off     +23.0        0              +0.1    0         0      647 x 337 um     026_power_recovery.rst
027     rae_slice   sign-off     +93.1        0              +3.5    0         0      209 x 134 um     027_release_14.rst
027     rae         sign-off     -1.3         -1.3           +1.9    0         0      647 x 337 um     027_release_14.rst
028     rae         groute       -37.8        -102.0         n/a     0         n/a    647 x 337 um     028_release_14_top.rst
028     rae_slice   sign-off     +93.1        0              +3.5    0         0      209 x 134 um     028_release_14_top.rst
028     rae         sign-off     +51.7        0              +1.9    0         0      647 x 337 um     028_release_14_top.rst
029     rae_slice   sign-off     +93.1        0              +3.5    0         0      209 x 134 um     029_release_14_release_run.rst
029     rae         sign-off     +51.7        0              +1.9    0         0      647 x 337 um     029_release_14_release_run.rst
======  ==========  ===========  ===========  =============  ======  ========  =====  ===============  ==========================
