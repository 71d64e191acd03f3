# No FF view at all
set view pftau_FF.lib
set check liberty
set corner FF
set expect {cannot read .*pftau_FF.lib}

proc make_view {source target} {
}
