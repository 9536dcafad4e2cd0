# Release 1.1 patch synthesis settings

set block(top) eco_rejects
set block(slang_options) {}
set block(clock_period_ps) 1176
