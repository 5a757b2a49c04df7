name,figure,value
memctl-fix,hold_slack_ns,0.058291
memctl-fix,period_ns,10
memctl-fix,setup_slack_ns,-1.69543
memctl-fix,synth_cells,42009
memctl-start,hold_slack_ns,0.058288
memctl-start,period_ns,10
memctl-start,setup_slack_ns,-1.69541
memctl-start,synth_cells,42009
