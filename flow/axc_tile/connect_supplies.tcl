# cells added by this stage get their supply pins
global_connect
