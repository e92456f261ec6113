s/word_valid <= valid_q && state != SEARCH;/word_valid <= valid_q \&\& 1'b1;/
