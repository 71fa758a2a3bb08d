name,figure,value
hpcd_slice,hold_slack_ns,0.010662
hpcd_slice,period_ns,0.941
hpcd_slice,setup_slack_ns,0.032439
