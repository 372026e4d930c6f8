# Placeholder: multiplexer scan of registers with asynchronous set or reset
