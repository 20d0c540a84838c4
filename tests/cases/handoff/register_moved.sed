# PATH_TIMEOUT moved to the free word at 0x05C
s/\(ADDRESS_PATH_TIMEOUT *= *12'h\)054;/\105C;/
