s/capture on the falling edge/capture at the falling edge/
