s/\<\(lrm_lane_[a-z]*\)\>/\1_copy/g
