range_error
