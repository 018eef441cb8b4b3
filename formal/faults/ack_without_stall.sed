# config: sender_pipeline
# expect: acknowledgement of another epoch applied
# IDLE takes an acknowledgement before it has settled, so its epoch is compared before a resync has stepped the epoch.
s/^    if !settled then$/    if !settled \& (!control_valid | control.resync) then/
