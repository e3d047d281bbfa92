TOP=residency_store
UNEQUAL="operation_set operation_key operation_pipe operation_entry operation_way operation_word_valid operation_min_lod operation_resident"
STEPS=6
HOLD="test_enable=0"
