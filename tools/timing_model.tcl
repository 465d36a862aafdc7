# Layout tool settings for writing the block's Liberty models

# The layout tool times two inputs of one gate that carry the same net as switching together, and adds
# up to 14 ps at such a gate (deq_free_ptr[4] of run 18). Sign-off times the flat block by the tables
# alone, so the models are written the same way.
set_joint_inputs 0
