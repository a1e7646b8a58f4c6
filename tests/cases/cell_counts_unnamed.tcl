# Add a buffer whose name no stage of the flow gives
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
odb::dbInst_create $block $master Unnamed_buffer
