s/word_valid <= valid_q && state != SEARCH;/word_valid <= valid_q \&\& {state[1], !state[0]} != SEARCH;/
