s/word_valid <= valid_q && state != SEARCH;/word_valid <= valid_q \&\& state == LOCKED;/
