# Hold margin for the repair after global route
set ::env(HOLD_SLACK_MARGIN) $::env(LAYOUT_HOLD_MARGIN)
