name,figure,value
ubd,hold_slack_ns,0.010851
ubd,period_ns,8.037
ubd,setup_slack_ns,-0.836946
